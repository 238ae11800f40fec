// Shot decisions and arrival histograms.
// At each shot close the 64 site counts are compared with their thresholds and the decision bits wait in a
// one-set queue for the decision port. Every in-window photon increments hist[site][bin] in one of two SRAM
// banks (bank = site[5]) by a three-stage read-modify-write: read on port A, register DOUT at the macro, add
// one with forwarding from the two younger writes, write on port B. SPI reads borrow a bank's read port.
module accumulator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [255:0] thresholds,
    input  logic         hist_clear,

    input  logic         close_valid,
    input  logic [255:0] close_counts,
    output logic         close_ready,

    input  logic         hist_valid,
    input  logic [5:0]   hist_site,
    input  logic [4:0]   hist_bin,
    output logic         issue_stall,

    input  logic         hist_req,
    input  logic [10:0]  hist_addr,
    output logic         hist_ack,
    output logic [31:0]  hist_rdata,

    output logic         decision_valid,
    output logic [63:0]  decision_bits,
    input  logic         decision_ready,

    output logic         decisions_dropped_inc,
    output logic         shots_inc,
    output logic         clear_busy
);

    logic [63:0] bright;
    logic        queue_free;

    logic        accept;
    logic        update_bank;
    logic [9:0]  update_word;
    logic        spi_wants;
    logic        spi_bank;
    logic        spi_taken;
    logic        zero_answer;
    logic        grant;
    logic [4:0]  wait_count;
    logic        stall_sent;

    logic        read_en_0;
    logic        read_en_1;
    logic [9:0]  read_addr_0;
    logic [9:0]  read_addr_1;
    logic [31:0] read_data_0;
    logic [31:0] read_data_1;
    logic [31:0] dout_0;
    logic [31:0] dout_1;

    logic        s1_valid;
    logic        s1_bank;
    logic [9:0]  s1_word;
    logic        s2_valid;
    logic        s2_bank;
    logic [9:0]  s2_word;
    logic        s2_match_prev;
    logic        s2_match_older;

    logic        write_valid;
    logic [31:0] base;
    logic [31:0] sum;
    logic        write_en_0;
    logic        write_en_1;
    logic [9:0]  write_addr;
    logic [31:0] write_data;

    logic        prev_valid;
    logic        prev_bank;
    logic [9:0]  prev_word;
    logic [31:0] prev_data;
    logic [31:0] older_data;

    logic        spi_stage_1;
    logic        spi_stage_2;
    logic        spi_bank_1;
    logic        spi_bank_2;
    logic        spi_forward_1;
    logic        spi_forward_2;
    logic [31:0] spi_data_1;
    logic [31:0] spi_data_2;

    logic [9:0]  clear_addr;

    // Decisions
    always_comb begin
        for (int s = 0; s < 64; s++) begin
            bright[s] = (close_counts[4*s +: 4] >= thresholds[4*s +: 4]);
        end
    end

    // Counts are taken in the close_valid cycle, so the sorter never waits
    assign close_ready = 1'b1;
    assign queue_free = !decision_valid || decision_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            shots_inc <= 1'b0;
            decisions_dropped_inc <= 1'b0;
        end else begin
            shots_inc <= close_valid;
            decisions_dropped_inc <= close_valid && !queue_free;
            if (close_valid && queue_free) begin
                decision_valid <= 1'b1;
            end else if (decision_ready) begin
                decision_valid <= 1'b0;
            end
        end
    end

    logic decision_enable;
    logic decision_clk;

    assign decision_enable = close_valid && queue_free;

    clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (decision_enable),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        decision_bits <= bright;
    end

    // Read port arbitration
    assign accept = hist_valid && !clear_busy;
    assign update_bank = hist_site[5];
    assign update_word = {hist_site[4:0], hist_bin};
    assign spi_wants = hist_req && !spi_taken && !clear_busy;
    assign spi_bank = hist_addr[10];
    assign grant = spi_wants && !(accept && update_bank == spi_bank);
    assign zero_answer = hist_req && !spi_taken && clear_busy;

    assign read_en_0 = (accept && !update_bank) || (grant && !spi_bank);
    assign read_en_1 = (accept && update_bank) || (grant && spi_bank);
    assign read_addr_0 = (grant && !spi_bank) ? hist_addr[9:0] : update_word;
    assign read_addr_1 = (grant && spi_bank) ? hist_addr[9:0] : update_word;

    // After 16 cycles of waiting, ask the merge to skip one pop. The missing tag leaves the update input empty
    // two cycles later, which guarantees the grant.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= '0;
            stall_sent <= 1'b0;
            issue_stall <= 1'b0;
        end else if (!spi_wants || grant) begin
            wait_count <= '0;
            stall_sent <= 1'b0;
            issue_stall <= 1'b0;
        end else begin
            if (wait_count != 5'd31) begin
                wait_count <= wait_count + 5'd1;
            end
            issue_stall <= (wait_count == 5'd15) && !stall_sent;
            if (wait_count == 5'd15) begin
                stall_sent <= 1'b1;
            end
        end
    end

    // Histogram banks
    sram_2p_1024x32 u_hist_0 (
        .clk        (clk),
        .read_en    (read_en_0),
        .read_addr  (read_addr_0),
        .read_data  (read_data_0),
        .write_en   (write_en_0),
        .write_addr (write_addr),
        .write_data (write_data)
    );

    sram_2p_1024x32 u_hist_1 (
        .clk        (clk),
        .read_en    (read_en_1),
        .read_addr  (read_addr_1),
        .read_data  (read_data_1),
        .write_en   (write_en_1),
        .write_addr (write_addr),
        .write_data (write_data)
    );

    // DOUT registers sit at the macros with nothing ahead of them, because clock-to-output leaves no room
    always_ff @(posedge clk) begin
        dout_0 <= read_data_0;
        dout_1 <= read_data_1;
    end

    // Update pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s2_match_prev <= 1'b0;
            s2_match_older <= 1'b0;
        end else begin
            s1_valid <= accept;
            s2_valid <= s1_valid;
            s2_match_prev <= write_valid && s2_bank == s1_bank && s2_word == s1_word;
            s2_match_older <= prev_valid && prev_bank == s1_bank && prev_word == s1_word;
        end
    end

    always_ff @(posedge clk) begin
        s1_bank <= update_bank;
        s1_word <= update_word;
        s2_bank <= s1_bank;
        s2_word <= s1_word;
    end

    // The write two cycles back lands on the same edge as this update's read, and the one a cycle back lands
    // after it, so both are forwarded. The younger write wins.
    always_comb begin
        if (s2_match_prev) begin
            base = prev_data;
        end else if (s2_match_older) begin
            base = older_data;
        end else if (s2_bank) begin
            base = dout_1;
        end else begin
            base = dout_0;
        end
    end

    assign sum = base + 32'd1;
    assign write_valid = s2_valid && !clear_busy;
    assign write_en_0 = clear_busy || (write_valid && !s2_bank);
    assign write_en_1 = clear_busy || (write_valid && s2_bank);
    assign write_addr = clear_busy ? clear_addr : s2_word;
    assign write_data = clear_busy ? 32'd0 : sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_valid <= 1'b0;
        end else begin
            prev_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        prev_bank <= s2_bank;
        prev_word <= s2_word;
        prev_data <= sum;
        older_data <= prev_data;
    end

    // SPI read. A write to the same word on the read edge is taken as the value after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_taken <= 1'b0;
            spi_stage_1 <= 1'b0;
            spi_stage_2 <= 1'b0;
            hist_ack <= 1'b0;
        end else begin
            if (hist_ack) begin
                spi_taken <= 1'b0;
            end else if (grant || zero_answer) begin
                spi_taken <= 1'b1;
            end
            spi_stage_1 <= grant;
            spi_stage_2 <= spi_stage_1;
            hist_ack <= spi_stage_2 || zero_answer;
        end
    end

    // spi_data_1 and spi_data_2 load every cycle, as prev_data and older_data do, so synthesis keeps one pair of
    // registers for both. A gate on the read stages would split them and add 64 flops.
    always_ff @(posedge clk) begin
        spi_bank_1 <= spi_bank;
        spi_forward_1 <= write_valid && s2_bank == spi_bank && s2_word == hist_addr[9:0];
        spi_data_1 <= sum;
        spi_bank_2 <= spi_bank_1;
        spi_forward_2 <= spi_forward_1;
        spi_data_2 <= spi_data_1;
    end

    // Answer register
    assign answer_enable = zero_answer || spi_stage_2;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer_enable),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        if (zero_answer) begin
            hist_rdata <= 32'd0;
        end else if (spi_forward_2) begin
            hist_rdata <= spi_data_2;
        end else if (spi_bank_2) begin
            hist_rdata <= dout_1;
        end else begin
            hist_rdata <= dout_0;
        end
    end

    // Clear sweep over both banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b0;
            clear_addr <= '0;
        end else if (clear_busy) begin
            clear_addr <= clear_addr + 10'd1;
            if (clear_addr == 10'h3ff) begin
                clear_busy <= 1'b0;
            end
        end else if (hist_clear) begin
            clear_busy <= 1'b1;
            clear_addr <= '0;
        end
    end

endmodule
