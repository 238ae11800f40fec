// Core side of the SPI interface, with the configuration registers, the status word,
// the ten event counters and the page swap latch. A request toggle from spi_target is
// synchronised, the held address and data are captured, and the access is made in the
// next cycle or handed to a map or histogram port. Every access ends by copying the
// request toggle to ack_toggle, after the response register has been loaded for a read.
module register_file (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // SPI target
    input  logic         request_toggle,
    input  logic         request_write,
    input  logic [15:0]  request_address,
    input  logic [31:0]  request_data,
    output logic         ack_toggle,
    output logic [31:0]  response_data,

    // Configuration
    output logic         marker_link,
    output logic [23:0]  window_length,
    output logic [4:0]   bin_shift,
    output logic [15:0]  latency_bound,
    output logic [16:0]  min_offset_a,
    output logic [16:0]  min_offset_b,
    output logic [23:0]  swap_delay,
    output logic [255:0] thresholds,
    output logic         link_a_reset,
    output logic         link_b_reset,
    output logic         swap_arm,
    output logic         hist_clear,
    output logic         counters_clear,

    // Page swap
    input  logic         marker_seen_a,
    input  logic [23:0]  marker_raw_a,
    input  logic         marker_seen_b,
    input  logic [23:0]  marker_raw_b,
    input  logic         page_a,
    input  logic         page_b,
    output logic         swap_armed,
    output logic [23:0]  swap_time,
    output logic         swap_time_valid,

    // Status
    input  logic         link_a_active,
    input  logic         link_b_active,
    input  logic         link_a_clock_ok,
    input  logic         link_b_clock_ok,
    input  logic         link_a_held,
    input  logic         link_b_held,
    input  logic         clear_busy,

    // Counter increments
    input  logic [7:0]   received_add_a,
    input  logic [9:0]   lost_add_a,
    input  logic         merged_inc_a,
    input  logic         late_inc_a,
    input  logic         rejected_map_inc_a,
    input  logic         rejected_window_inc_a,
    input  logic [7:0]   received_add_b,
    input  logic [9:0]   lost_add_b,
    input  logic         merged_inc_b,
    input  logic         late_inc_b,
    input  logic         rejected_map_inc_b,
    input  logic         rejected_window_inc_b,
    input  logic         shots_inc,
    input  logic         decisions_dropped_inc,

    // Map ports
    output logic         map_req_a,
    output logic         map_write_a,
    output logic [7:0]   map_addr_a,
    output logic [31:0]  map_wdata_a,
    input  logic         map_ack_a,
    input  logic [31:0]  map_rdata_a,
    output logic         map_req_b,
    output logic         map_write_b,
    output logic [7:0]   map_addr_b,
    output logic [31:0]  map_wdata_b,
    input  logic         map_ack_b,
    input  logic [31:0]  map_rdata_b,

    // Histogram port
    output logic         hist_req,
    output logic [10:0]  hist_addr,
    input  logic         hist_ack,
    input  logic [31:0]  hist_rdata
);

    localparam logic [31:0] DEVICE_ID = 32'h5054_5450;

    // Read timing, worst case at 25 MHz SCLK and 100 MHz core clock. The read request
    // toggles at SCLK rise 24 and spi_target samples ack_toggle at rise 31, 28 core cycles
    // later. We need at most 24: 3 for the request synchroniser with one metastable
    // sample, 1 to capture and raise hist_req, and 20 until the edge that samples hist_ack
    // (16 waiting, 1 stall, SRAM address and output registers, ack), where the response
    // and ack_toggle load. Map reads have the same bound. A port answering in 24 cycles
    // instead of 20 would still fit, with no margin left for clock insertion.

    // Request synchroniser
    logic request_level;
    logic request_seen;
    logic request_start;
    logic request_map_a;
    logic request_map_b;
    logic request_hist;
    logic request_local;
    logic access_valid;
    logic busy;

    bit_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (request_toggle),
        .out   (request_level)
    );

    assign busy = access_valid || map_req_a || map_req_b || hist_req;
    assign request_start = request_level != request_seen && !busy;

    // Port requests are decoded from the held address to save a cycle on reads
    assign request_map_a = request_address[15:8] == 8'h10;
    assign request_map_b = request_address[15:8] == 8'h11;
    assign request_hist = request_address[15:11] == 5'b00100 && !request_write;
    assign request_local = !request_map_a && !request_map_b && !request_hist;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= request_start && request_local;
            if (request_start) begin
                request_seen <= request_level;
            end
        end
    end

    // Access capture
    // The held request registers have been stable since the toggle. The clock gate is the
    // load enable, and request_start follows the synchroniser above.
    logic        access_clk;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_data;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (request_start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_data <= '0;
        end else begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
        end
    end

    // Register decode
    logic register_write;
    logic control_write;
    logic config_write;
    logic threshold_write;

    assign register_write = access_valid && access_write;
    assign control_write = register_write && access_address == 16'h0001;
    assign config_write = control_write || (register_write && access_address >= 16'h0003 && access_address <= 16'h0008);
    assign threshold_write = register_write && access_address[15:3] == 13'h0002;

    // Configuration registers
    logic       config_clk;
    logic [4:0] bin_shift_field;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_link <= 1'b0;
            link_a_reset <= 1'b0;
            link_b_reset <= 1'b0;
            window_length <= 24'd50000;
            bin_shift_field <= 5'd10;
            latency_bound <= 16'd100;
            min_offset_a <= '0;
            min_offset_b <= '0;
            swap_delay <= 24'd300000;
        end else begin
            case (access_address)
                16'h0001: begin
                    marker_link <= access_data[0];
                    link_a_reset <= access_data[4];
                    link_b_reset <= access_data[5];
                end
                16'h0003: window_length <= access_data[23:0];
                16'h0004: bin_shift_field <= access_data[4:0];
                16'h0005: latency_bound <= access_data[15:0];
                16'h0006: min_offset_a <= access_data[16:0];
                16'h0007: min_offset_b <= access_data[16:0];
                16'h0008: swap_delay <= access_data[23:0];
                default: ;
            endcase
        end
    end

    // BIN_SHIFT reads back as written but acts as 19 above 19
    assign bin_shift = bin_shift_field > 5'd19 ? 5'd19 : bin_shift_field;

    // Thresholds
    logic threshold_clk;

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_write),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            thresholds <= {64{4'd1}};
        end else begin
            for (int word = 0; word < 8; word++) begin
                if (access_address[2:0] == 3'(word)) begin
                    thresholds[32 * word +: 32] <= access_data;
                end
            end
        end
    end

    // Control pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_arm <= 1'b0;
            hist_clear <= 1'b0;
            counters_clear <= 1'b0;
        end else begin
            swap_arm <= control_write && access_data[1];
            hist_clear <= control_write && access_data[2];
            counters_clear <= control_write && access_data[3];
        end
    end

    // Page swap
    // A swap is pending from SWAP_ARM until both correctors have flipped their page. A
    // second SWAP_ARM while one is pending is ignored.
    logic swap_pending;
    logic marker_seen;
    logic [23:0] marker_raw;
    logic start_page_a;
    logic start_page_b;

    assign swap_pending = swap_armed || swap_time_valid;
    assign marker_seen = marker_link ? marker_seen_b : marker_seen_a;
    assign marker_raw = marker_link ? marker_raw_b : marker_raw_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_armed <= 1'b0;
            swap_time_valid <= 1'b0;
            swap_time <= '0;
            start_page_a <= 1'b0;
            start_page_b <= 1'b0;
        end else if (swap_arm && !swap_pending) begin
            swap_armed <= 1'b1;
            start_page_a <= page_a;
            start_page_b <= page_b;
        end else if (swap_armed && marker_seen) begin
            swap_armed <= 1'b0;
            swap_time_valid <= 1'b1;
            swap_time <= marker_raw + swap_delay;
        end else if (swap_time_valid && page_a != start_page_a && page_b != start_page_b) begin
            swap_time_valid <= 1'b0;
        end
    end

    // Counter inputs
    // Increments come from across the die, so they are registered first. The clear is
    // delayed with them, so an increment raised in the cycle of counters_clear is lost.
    logic [7:0] received_add_a_reg;
    logic [9:0] lost_add_a_reg;
    logic       merged_inc_a_reg;
    logic       late_inc_a_reg;
    logic       rejected_map_inc_a_reg;
    logic       rejected_window_inc_a_reg;
    logic [7:0] received_add_b_reg;
    logic [9:0] lost_add_b_reg;
    logic       merged_inc_b_reg;
    logic       late_inc_b_reg;
    logic       rejected_map_inc_b_reg;
    logic       rejected_window_inc_b_reg;
    logic       shots_inc_reg;
    logic       decisions_dropped_inc_reg;
    logic       counters_clear_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received_add_a_reg <= '0;
            lost_add_a_reg <= '0;
            merged_inc_a_reg <= 1'b0;
            late_inc_a_reg <= 1'b0;
            rejected_map_inc_a_reg <= 1'b0;
            rejected_window_inc_a_reg <= 1'b0;
            received_add_b_reg <= '0;
            lost_add_b_reg <= '0;
            merged_inc_b_reg <= 1'b0;
            late_inc_b_reg <= 1'b0;
            rejected_map_inc_b_reg <= 1'b0;
            rejected_window_inc_b_reg <= 1'b0;
            shots_inc_reg <= 1'b0;
            decisions_dropped_inc_reg <= 1'b0;
            counters_clear_reg <= 1'b0;
        end else begin
            received_add_a_reg <= received_add_a;
            lost_add_a_reg <= lost_add_a;
            merged_inc_a_reg <= merged_inc_a;
            late_inc_a_reg <= late_inc_a;
            rejected_map_inc_a_reg <= rejected_map_inc_a;
            rejected_window_inc_a_reg <= rejected_window_inc_a;
            received_add_b_reg <= received_add_b;
            lost_add_b_reg <= lost_add_b;
            merged_inc_b_reg <= merged_inc_b;
            late_inc_b_reg <= late_inc_b;
            rejected_map_inc_b_reg <= rejected_map_inc_b;
            rejected_window_inc_b_reg <= rejected_window_inc_b;
            shots_inc_reg <= shots_inc;
            decisions_dropped_inc_reg <= decisions_dropped_inc;
            counters_clear_reg <= counters_clear;
        end
    end

    // Counter deltas, in register order
    localparam int COUNTERS = 10;

    logic [10:0] count_delta [COUNTERS];
    logic [31:0] count_value [COUNTERS];

    assign count_delta[0] = {3'd0, received_add_a_reg};
    assign count_delta[1] = {10'd0, merged_inc_a_reg};
    assign count_delta[2] = {1'b0, lost_add_a_reg} + {10'd0, late_inc_a_reg};
    assign count_delta[3] = {10'd0, rejected_map_inc_a_reg} + {10'd0, rejected_window_inc_a_reg};
    assign count_delta[4] = {3'd0, received_add_b_reg};
    assign count_delta[5] = {10'd0, merged_inc_b_reg};
    assign count_delta[6] = {1'b0, lost_add_b_reg} + {10'd0, late_inc_b_reg};
    assign count_delta[7] = {10'd0, rejected_map_inc_b_reg} + {10'd0, rejected_window_inc_b_reg};
    assign count_delta[8] = {10'd0, shots_inc_reg};
    assign count_delta[9] = {10'd0, decisions_dropped_inc_reg};

    // Counters
    for (genvar index = 0; index < COUNTERS; index++) begin : counter
        logic        count_enable;
        logic        count_clk;
        logic [31:0] value;

        assign count_enable = counters_clear_reg || count_delta[index] != '0;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (count_enable),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (counters_clear_reg) begin
                value <= '0;
            end else begin
                value <= value + {21'd0, count_delta[index]};
            end
        end

        assign count_value[index] = value;
    end

    // Register read
    logic [31:0] register_value;

    always_comb begin
        register_value = '0;
        case (access_address)
            16'h0000: register_value = DEVICE_ID;
            16'h0001: register_value = {26'd0, link_b_reset, link_a_reset, 3'd0, marker_link};
            16'h0002: register_value = {22'd0, link_b_held, link_a_held, clear_busy, page_b, page_a,
                                        swap_pending, link_b_clock_ok, link_a_clock_ok,
                                        link_b_active, link_a_active};
            16'h0003: register_value = {8'd0, window_length};
            16'h0004: register_value = {27'd0, bin_shift_field};
            16'h0005: register_value = {16'd0, latency_bound};
            16'h0006: register_value = {15'd0, min_offset_a};
            16'h0007: register_value = {15'd0, min_offset_b};
            16'h0008: register_value = {8'd0, swap_delay};
            16'h0010, 16'h0011, 16'h0012, 16'h0013,
            16'h0014, 16'h0015, 16'h0016, 16'h0017: register_value = thresholds[{access_address[2:0], 5'd0} +: 32];
            16'h0020, 16'h0021, 16'h0022, 16'h0023: register_value = count_value[{2'd0, access_address[1:0]}];
            16'h0028, 16'h0029, 16'h002a, 16'h002b: register_value = count_value[{2'd1, access_address[1:0]}];
            16'h0030: register_value = count_value[8];
            16'h0031: register_value = count_value[9];
            default: register_value = '0;
        endcase
    end

    // Map and histogram ports
    // Address and data stay in the capture registers until the ack.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_req_a <= 1'b0;
            map_req_b <= 1'b0;
            hist_req <= 1'b0;
        end else begin
            if (request_start && request_map_a) begin
                map_req_a <= 1'b1;
            end else if (map_ack_a) begin
                map_req_a <= 1'b0;
            end
            if (request_start && request_map_b) begin
                map_req_b <= 1'b1;
            end else if (map_ack_b) begin
                map_req_b <= 1'b0;
            end
            if (request_start && request_hist) begin
                hist_req <= 1'b1;
            end else if (hist_ack) begin
                hist_req <= 1'b0;
            end
        end
    end

    assign map_write_a = access_write;
    assign map_addr_a = access_address[7:0];
    assign map_wdata_a = access_data;
    assign map_write_b = access_write;
    assign map_addr_b = access_address[7:0];
    assign map_wdata_b = access_data;
    assign hist_addr = access_address[10:0];

    // Completion
    logic        map_done_a;
    logic        map_done_b;
    logic        hist_done;
    logic        access_done;
    logic        response_load;
    logic [31:0] response_next;

    assign map_done_a = map_req_a && map_ack_a;
    assign map_done_b = map_req_b && map_ack_b;
    assign hist_done = hist_req && hist_ack;
    assign access_done = access_valid || map_done_a || map_done_b || hist_done;
    assign response_load = access_done && !access_write;

    always_comb begin
        if (map_done_a) begin
            response_next = map_rdata_a;
        end else if (map_done_b) begin
            response_next = map_rdata_b;
        end else if (hist_done) begin
            response_next = hist_rdata;
        end else begin
            response_next = register_value;
        end
    end

    // Response register
    logic response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_data <= '0;
        end else begin
            response_data <= response_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
        end else if (access_done) begin
            ack_toggle <= request_seen;
        end
    end

endmodule
