// Dual-clock tag FIFO between a link receiver and the core.
// The receiver writes port A and owns the write pointer. The core reads port B
// and registers DOUT straight off the macro into slot A on every edge, so slot B
// catches the tag in slot A when a new read lands before the corrector takes it.
// A flush drops everything up to the synchronised write pointer.
module link_fifo (
    input  logic        link_clk,
    input  logic        link_rst_n,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [9:0]  wr_ptr_gray,
    output logic [9:0]  rd_ptr_gray_sync,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_hold_core,
    input  logic        fifo_flush,
    output logic [9:0]  fifo_count,

    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [31:0] rd_data
);

    function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
        logic [9:0] binary;
        binary[9] = gray[9];
        for (int i = 8; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // Pointer synchronisers

    logic [9:0] rd_ptr;
    logic [9:0] rd_ptr_gray;
    logic [9:0] wr_ptr_gray_sync;

    for (genvar i = 0; i < 10; i++) begin : g_pointer_sync
        bit_sync u_write_pointer (
            .clk   (clk),
            .rst_n (rst_n),
            .in    (wr_ptr_gray[i]),
            .out   (wr_ptr_gray_sync[i])
        );

        bit_sync u_read_pointer (
            .clk   (link_clk),
            .rst_n (link_rst_n),
            .in    (rd_ptr_gray[i]),
            .out   (rd_ptr_gray_sync[i])
        );
    end

    logic [9:0] wr_ptr_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr_sync <= '0;
        end else begin
            wr_ptr_sync <= gray_to_binary(wr_ptr_gray_sync);
        end
    end

    // Storage

    logic        read_issue;
    logic [31:0] read_word;

    sram_2p_512x32 u_store (
        .write_clk  (link_clk),
        .write_en   (wr_en),
        .write_addr (wr_addr),
        .write_data (wr_data),
        .read_clk   (clk),
        .read_en    (read_issue),
        .read_addr  (rd_ptr[8:0]),
        .read_data  (read_word)
    );

    // Output slots
    // Slot B is the older tag when both are full. A read is issued only while
    // the read in flight and both slots hold at most two tags after this edge's
    // pop, so slot A is never overwritten while its tag is still needed.

    logic        read_pending;
    logic        slot_a_valid;
    logic [31:0] slot_a;
    logic        slot_b_valid;
    logic [31:0] slot_b;
    logic        pop;
    logic        empty;
    logic [1:0]  held_tags;
    logic [9:0]  rd_ptr_next;

    assign empty = rd_ptr == wr_ptr_sync;
    assign rd_valid = (slot_a_valid || slot_b_valid) && !link_hold_core;
    assign rd_data = slot_b_valid ? slot_b : slot_a;
    assign pop = rd_valid && rd_ready;
    assign rd_ptr_next = rd_ptr + 10'd1;
    assign held_tags = 2'(read_pending) + 2'(slot_a_valid) + 2'(slot_b_valid);
    assign read_issue = !empty && !link_hold_core && !fifo_flush && (held_tags - 2'(pop)) <= 2'd1;

    // DOUT only changes after a read, so loading it on every edge keeps slot A
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_a <= '0;
        end else begin
            slot_a <= read_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            slot_a_valid <= 1'b0;
            slot_b_valid <= 1'b0;
            slot_b <= '0;
            rd_ptr <= '0;
            rd_ptr_gray <= '0;
        end else if (fifo_flush) begin
            read_pending <= 1'b0;
            slot_a_valid <= 1'b0;
            slot_b_valid <= 1'b0;
            rd_ptr <= wr_ptr_sync;
            rd_ptr_gray <= wr_ptr_sync ^ (wr_ptr_sync >> 1);
        end else begin
            read_pending <= read_issue;

            if (read_issue) begin
                rd_ptr <= rd_ptr_next;
                rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
            end

            if (slot_b_valid) begin
                slot_b_valid <= !pop;
                slot_a_valid <= slot_a_valid || read_pending;
            end else begin
                slot_b_valid <= slot_a_valid && read_pending && !pop;
                slot_b <= slot_a;
                slot_a_valid <= read_pending || (slot_a_valid && !pop);
            end
        end
    end

    // Occupancy for the flush count, slots and the read in flight included

    assign fifo_count = (wr_ptr_sync - rd_ptr) + 10'(held_tags);

endmodule
