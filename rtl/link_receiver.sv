// Link-side front of one tag link, clocked by the forwarded link clock.
// One edge after capture the frame detector pairs a first beat (frame high) with
// the beat after it, counts the tag received and stages it. On the next edge the
// staged tag is written to the FIFO, or counted dropped when the link is held or
// the FIFO is full. Everything here runs on the chip reset only, so tags that
// arrive while the link is held are still counted.
module link_receiver (
    input  logic        link_clk,
    input  logic        link_rst_n,
    input  logic        test_mode,

    input  logic        frame,
    input  logic [15:0] data,

    input  logic        hold_n,
    input  logic        frame_clear,
    output logic        link_released,

    output logic        wr_en,
    output logic [8:0]  wr_addr,
    output logic [31:0] wr_data,
    output logic [9:0]  wr_ptr_gray,
    input  logic [9:0]  rd_ptr_gray,

    output logic [7:0]  received_gray,
    output logic [7:0]  dropped_gray,
    output logic        activity
);

    // Stop reset
    // frame_clear arrives only while the clock is stopped, so its release never
    // meets an edge. It is ignored in test mode to keep scan shift intact.

    logic stop_rst_n;

    assign stop_rst_n = link_rst_n && (test_mode || !frame_clear);

    // Capture registers

    logic        frame_captured;
    logic [15:0] data_captured;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            frame_captured <= 1'b0;
            data_captured <= '0;
        end else begin
            frame_captured <= frame;
            data_captured <= data;
        end
    end

    // Capture registers loaded since the last stop
    // After a stop the first edge still sees the beat captured before it. A
    // first beat there is stale and is dropped as a half tag, while a complete
    // tag is still received and then dropped by the hold, so it is counted.

    logic capture_live;

    always_ff @(posedge link_clk or negedge stop_rst_n) begin
        if (!stop_rst_n) begin
            capture_live <= 1'b0;
        end else begin
            capture_live <= 1'b1;
        end
    end

    // Frame detector

    logic        pending;
    logic [15:0] first_half;
    logic        complete;

    assign complete = pending && !frame_captured;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            pending <= 1'b0;
            first_half <= '0;
        end else begin
            pending <= frame_captured && capture_live;

            if (frame_captured) begin
                first_half <= data_captured;
            end
        end
    end

    // Staged tag

    logic        staged_valid;
    logic [31:0] staged_tag;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            staged_valid <= 1'b0;
            staged_tag <= '0;
        end else begin
            staged_valid <= complete;

            if (complete) begin
                staged_tag <= {first_half, data_captured};
            end
        end
    end

    // Hold into the write decision
    // hold_n is asserted asynchronously, so it is synchronised once more before
    // it gates the write. Otherwise the FIFO, the write pointer and the drop count
    // could each see a different value at the edge where it falls. The stop reset
    // also clears it, so the first edge after a restart already drops.

    logic write_open;

    bit_sync u_hold_sync (
        .clk   (link_clk),
        .rst_n (stop_rst_n),
        .in    (hold_n),
        .out   (write_open)
    );

    assign link_released = write_open;

    // FIFO write side

    logic [9:0] wr_ptr;
    logic [9:0] wr_ptr_next;
    logic       full;
    logic       drop;

    assign full = wr_ptr_gray == {~rd_ptr_gray[9:8], rd_ptr_gray[7:0]};
    assign wr_en = staged_valid && write_open && !full;
    assign drop = staged_valid && !wr_en;
    assign wr_addr = wr_ptr[8:0];
    assign wr_data = staged_tag;
    assign wr_ptr_next = wr_ptr + 10'd1;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            wr_ptr <= '0;
            wr_ptr_gray <= '0;
        end else if (wr_en) begin
            wr_ptr <= wr_ptr_next;
            wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    // Received and dropped counts, Gray coded for the core

    logic [7:0] received;
    logic [7:0] received_next;
    logic [7:0] dropped;
    logic [7:0] dropped_next;

    assign received_next = received + 8'd1;
    assign dropped_next = dropped + 8'd1;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            received <= '0;
            received_gray <= '0;
        end else if (complete) begin
            received <= received_next;
            received_gray <= received_next ^ (received_next >> 1);
        end
    end

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            dropped <= '0;
            dropped_gray <= '0;
        end else if (drop) begin
            dropped <= dropped_next;
            dropped_gray <= dropped_next ^ (dropped_next >> 1);
        end
    end

    // Activity divider, one toggle every two edges
    // The stop pulse presets the low bit, so the first edge after any stop
    // toggles activity. Otherwise a restart of a single edge followed by another
    // stop would go unseen and leave a stale half tag armed.

    logic divider_low;
    logic divider_high;

    always_ff @(posedge link_clk or negedge stop_rst_n) begin
        if (!stop_rst_n) begin
            divider_low <= 1'b1;
        end else begin
            divider_low <= !divider_low;
        end
    end

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            divider_high <= 1'b0;
        end else if (divider_low) begin
            divider_high <= !divider_high;
        end
    end

    assign activity = divider_high;

endmodule
