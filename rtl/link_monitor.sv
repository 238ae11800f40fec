// Watches one link clock from the core side and runs that link's hold.
// A running link shows an activity edge every two or three core cycles, so after
// 16 quiet cycles we call the clock stopped, pulse frame_clear and hold the link.
// Sixteen cycles of steady activity with LINK_x_RESET low release it again, link
// side first and then, once that release has come back, the core side.
// Received and lost increments come from the Gray counts and from every flush.
module link_monitor (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       activity,
    input  logic [7:0] received_gray,
    input  logic [7:0] dropped_gray,
    input  logic       link_released,
    input  logic       link_reset,

    output logic       link_hold_n,
    output logic       link_hold_core,
    output logic       frame_clear,
    output logic       fifo_flush,

    input  logic [2:0] corrector_count,
    input  logic [4:0] rob_count,
    input  logic [9:0] fifo_count,

    output logic [7:0] received_add,
    output logic [9:0] lost_add,

    output logic       clock_ok,
    output logic       held
);

    localparam int STOP_CYCLES = 16;
    localparam int HEALTHY_GAP = 4;
    localparam int RUN_CYCLES = 16;
    localparam int FLUSH_DELAY = 4;
    localparam int MIN_HOLD = 8;

    typedef enum logic [1:0] {
        RUNNING,
        HOLDING,
        RELEASING
    } hold_state_t;

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        logic [7:0] binary;
        binary[7] = gray[7];
        for (int i = 6; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // Link-domain signals into the core clock

    logic activity_sync;
    logic released_sync;
    logic [7:0] received_sync;
    logic [7:0] dropped_sync;

    bit_sync u_activity_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (activity),
        .out   (activity_sync)
    );

    bit_sync u_released_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (link_released),
        .out   (released_sync)
    );

    for (genvar i = 0; i < 8; i++) begin : g_count_sync
        bit_sync u_received (
            .clk   (clk),
            .rst_n (rst_n),
            .in    (received_gray[i]),
            .out   (received_sync[i])
        );

        bit_sync u_dropped (
            .clk   (clk),
            .rst_n (rst_n),
            .in    (dropped_gray[i]),
            .out   (dropped_sync[i])
        );
    end

    // Activity edges

    logic activity_last;
    logic activity_edge;
    logic [4:0] quiet_cycles;
    logic [4:0] run_cycles;
    logic stop_event;

    assign activity_edge = activity_sync ^ activity_last;
    assign stop_event = !activity_edge && quiet_cycles == 5'(STOP_CYCLES - 1);

    // Start as if the clock had been quiet for long, so reset itself raises no stop event
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activity_last <= 1'b0;
            quiet_cycles <= 5'(STOP_CYCLES);
            run_cycles <= '0;
            clock_ok <= 1'b0;
        end else begin
            activity_last <= activity_sync;

            if (activity_edge) begin
                quiet_cycles <= '0;
            end else if (quiet_cycles < 5'(STOP_CYCLES)) begin
                quiet_cycles <= quiet_cycles + 5'd1;
            end

            if (quiet_cycles >= 5'(HEALTHY_GAP)) begin
                run_cycles <= '0;
            end else if (run_cycles < 5'(RUN_CYCLES)) begin
                run_cycles <= run_cycles + 5'd1;
            end

            clock_ok <= run_cycles == 5'(RUN_CYCLES) && quiet_cycles < 5'(HEALTHY_GAP);
        end
    end

    // Frame clear, two cycles on every stop

    logic frame_clear_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_clear <= 1'b0;
            frame_clear_second <= 1'b0;
        end else begin
            frame_clear <= stop_event || (frame_clear && !frame_clear_second);
            frame_clear_second <= frame_clear && !frame_clear_second;
        end
    end

    // Hold sequence

    hold_state_t state;
    logic [3:0] hold_cycles;
    logic release_ready;

    assign release_ready = hold_cycles >= 4'(MIN_HOLD)
                        && clock_ok
                        && !stop_event
                        && !link_reset
                        && !released_sync;

    // Chip reset leaves the link held; it is released like any other hold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HOLDING;
            hold_cycles <= '0;
            link_hold_n <= 1'b0;
            link_hold_core <= 1'b1;
            fifo_flush <= 1'b0;
        end else begin
            fifo_flush <= 1'b0;

            case (state)
                RUNNING: begin
                    if (stop_event || link_reset) begin
                        state <= HOLDING;
                        hold_cycles <= '0;
                        link_hold_n <= 1'b0;
                        link_hold_core <= 1'b1;
                    end
                end

                HOLDING: begin
                    if (hold_cycles < 4'(MIN_HOLD)) begin
                        hold_cycles <= hold_cycles + 4'd1;
                    end

                    fifo_flush <= hold_cycles == 4'(FLUSH_DELAY - 1);

                    if (release_ready) begin
                        state <= RELEASING;
                        link_hold_n <= 1'b1;
                    end
                end

                RELEASING: begin
                    if (stop_event || link_reset) begin
                        state <= HOLDING;
                        hold_cycles <= '0;
                        link_hold_n <= 1'b0;
                    end else if (released_sync) begin
                        state <= RUNNING;
                        link_hold_core <= 1'b0;
                    end
                end

                default: begin
                    state <= HOLDING;
                    hold_cycles <= '0;
                    link_hold_n <= 1'b0;
                    link_hold_core <= 1'b1;
                end
            endcase
        end
    end

    assign held = link_hold_core;

    // Received and dropped deltas

    logic [7:0] received_binary;
    logic [7:0] received_last;
    logic [7:0] dropped_binary;
    logic [7:0] dropped_last;
    logic [7:0] dropped_add;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received_binary <= '0;
            received_last <= '0;
            received_add <= '0;
            dropped_binary <= '0;
            dropped_last <= '0;
            dropped_add <= '0;
        end else begin
            received_binary <= gray_to_binary(received_sync);
            received_last <= received_binary;
            received_add <= received_binary - received_last;

            dropped_binary <= gray_to_binary(dropped_sync);
            dropped_last <= dropped_binary;
            dropped_add <= dropped_binary - dropped_last;
        end
    end

    // Lost tags: drops, plus what each flush discards
    // The core count is taken in the first held cycle, in which no tag moves
    // into or out of the corrector and reorder buffer.

    logic hold_core_last;
    logic [5:0] core_flushed;
    logic [9:0] fifo_flushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_core_last <= 1'b1;
        end else begin
            hold_core_last <= link_hold_core;
        end
    end

    assign core_flushed = (link_hold_core && !hold_core_last) ? 6'(corrector_count) + 6'(rob_count) : 6'd0;
    assign fifo_flushed = fifo_flush ? fifo_count : 10'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_add <= '0;
        end else begin
            lost_add <= 10'(dropped_add) + 10'(core_flushed) + fifo_flushed;
        end
    end

endmodule
