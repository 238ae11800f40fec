// SPI mode 0 target, clocked by the host's SCLK. The bit counter and MOSI shift
// register decode each frame, and a finished command is handed to the core in the
// held request registers with a toggle, at rising edge 24 for a read and 56 for a
// write. The core answers with the held response register and an acknowledge toggle,
// and the MISO shift register is loaded from it on the falling edge after rising
// edge 32 once the synchronised acknowledge matches the request.
module spi_target (
    input  logic        sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        test_rst_n,
    output logic        request_toggle,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    input  logic        ack_toggle,
    input  logic [31:0] response_data
);

    logic frame_rst_n;
    logic select_rst_n;
    logic held_rst_n;

    // Reset sources
    // CS_N clears the frame logic directly, with asynchronous release, because SCLK runs
    // only during an access and a reset synchroniser would swallow the first two bits.
    // In test mode every clear comes from the reset pin so that it is timed as one reset.
    assign frame_rst_n = test_mode ? test_rst_n : (rst_n & ~spi_cs_n);
    assign select_rst_n = test_mode ? test_rst_n : ~spi_cs_n;
    assign held_rst_n = test_mode ? test_rst_n : rst_n;

    // Bit counter and MOSI shift register
    logic [6:0]  bit_count;
    logic [30:0] mosi_shift;

    always_ff @(posedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
            mosi_shift <= '0;
        end else begin
            if (bit_count != 7'd64) begin
                bit_count <= bit_count + 7'd1;
            end
            mosi_shift <= {mosi_shift[29:0], spi_mosi};
        end
    end

    // Frame qualification
    // A chip reset in mid-frame clears frame_valid, but frame_open stays set until CS_N
    // rises, so the rest of the interrupted frame is ignored instead of being decoded
    // as a new one.
    logic frame_open;
    logic frame_valid;

    always_ff @(posedge sclk or negedge select_rst_n) begin
        if (!select_rst_n) begin
            frame_open <= 1'b0;
        end else begin
            frame_open <= 1'b1;
        end
    end

    always_ff @(posedge sclk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            frame_valid <= 1'b0;
        end else if (!frame_open) begin
            frame_valid <= 1'b1;
        end
    end

    // Held request
    logic address_done;
    logic read_done;
    logic write_done;

    assign address_done = frame_valid && bit_count == 7'd23;
    assign read_done = address_done && mosi_shift[22];
    assign write_done = frame_valid && bit_count == 7'd55 && request_write;

    always_ff @(posedge sclk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else begin
            if (address_done) begin
                request_address <= {mosi_shift[14:0], spi_mosi};
                request_write <= ~mosi_shift[22];
            end
            if (write_done) begin
                request_data <= {mosi_shift[30:0], spi_mosi};
            end
            if (read_done || write_done) begin
                request_toggle <= ~request_toggle;
            end
        end
    end

    // Acknowledge synchroniser
    logic ack_synced;
    logic response_ready;

    bit_sync u_ack_sync (
        .clk   (sclk),
        .rst_n (held_rst_n),
        .in    (ack_toggle),
        .out   (ack_synced)
    );

    assign response_ready = ack_synced == request_toggle;

    // MISO shift register
    // The response is loaded only when the synchronised acknowledge has caught up with
    // the request, so response_data is stable here. A read that is not answered in
    // time shifts out zeros.
    logic [31:0] miso_shift;
    logic        response_load;

    assign response_load = frame_valid && !request_write && response_ready && bit_count == 7'd32;

    always_ff @(negedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_shift <= '0;
        end else if (response_load) begin
            miso_shift <= response_data;
        end else begin
            miso_shift <= {miso_shift[30:0], 1'b0};
        end
    end

    assign spi_miso = miso_shift[31];

endmodule
