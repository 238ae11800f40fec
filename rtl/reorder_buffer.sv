// Per-link reorder buffer in front of the merge.
// Corrected tags are insertion-sorted into a register array, one insert and one release per cycle. The head is
// released once it is no later than the link's horizon, or forced out when the array is full and a tag waits,
// and a released photon outside the window of the link's last marker is dropped. Released tags pass through a
// two-slot queue whose read slot is the merge input register. A free slot is loaded from the array head in every
// cycle, so head_pop only moves the read slot and the queue count and never reaches a data register.
module reorder_buffer #(
    // Legal from 8 to 24
    parameter int REORDER_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        link_hold_core,

    input  logic [15:0] latency_bound,
    input  logic [16:0] min_offset,
    input  logic [23:0] window_length,

    input  logic        tag_valid,
    output logic        tag_ready,
    input  logic [23:0] tag_raw,
    input  logic [23:0] tag_time,
    input  logic [5:0]  tag_site,
    input  logic        tag_marker,

    output logic        head_valid,
    output logic [23:0] head_time,
    output logic [5:0]  head_site,
    output logic        head_marker,
    output logic        head_forced,
    input  logic        head_pop,

    output logic [23:0] horizon,
    output logic [23:0] reference_time,
    output logic        active,
    output logic [23:0] earliest,

    output logic [4:0]  rob_count,
    output logic        rejected_window_inc
);

    typedef struct packed {
        logic        marker;
        logic [5:0]  site;
        logic [23:0] stamp;
    } tag_t;

    localparam int COUNT_WIDTH = $clog2(REORDER_DEPTH + 1);

    // Timestamps wrap at 2^24, so a is no later than b when b - a is below 2^23
    function automatic logic no_later(input logic [23:0] a, input logic [23:0] b);
        return 24'(b - a) < 24'h80_0000;
    endfunction

    tag_t                     entry [REORDER_DEPTH];
    logic [REORDER_DEPTH-1:0] entry_valid;
    logic [REORDER_DEPTH-1:0] not_after;
    logic [COUNT_WIDTH-1:0]   array_count;

    tag_t        incoming;
    logic        array_full;
    logic        insert;
    logic        head_ready;
    logic        head_ready_next;
    logic        keep_ready;
    logic        upper_ready;
    logic        incoming_ready;
    logic [23:0] waiting_floor;
    logic        below_waiting;
    logic        forced;
    logic        release_head;
    logic        in_window;
    logic        keep;
    logic        push;
    logic        pop;

    tag_t        queue_entry [2];
    logic [1:0]  queue_forced;
    logic        read_slot;
    logic        second_slot;
    logic        write_slot;
    tag_t        skid;
    logic        skid_valid;
    logic        queue_room;

    logic [23:0] estimate;
    logic [15:0] hold_count;
    logic [23:0] estimate_next;
    logic [15:0] hold_count_next;
    logic        estimate_jump;
    logic        input_blocked;
    logic [23:0] reference_step;

    logic [23:0] marker_time;
    logic        marker_valid;
    logic [11:0] marker_age;

    logic        out_valid;
    logic [23:0] window_offset;
    logic [23:0] incoming_floor;
    logic [23:0] lowest;
    logic        skid_lowest;
    logic        entry_below_skid;
    logic        entry_below_floor;
    logic        entry_lowest;

    assign incoming = '{marker: tag_marker, site: tag_site, stamp: tag_time};

    // Insert and release
    assign array_full = (array_count == COUNT_WIDTH'(REORDER_DEPTH));
    assign queue_room = !skid_valid;
    assign tag_ready = !link_hold_core && (!array_full || queue_room);
    assign insert = tag_valid && tag_ready;

    // A full array with a tag waiting must release its head anyway, otherwise the link blocks
    assign release_head = !link_hold_core && queue_room && entry_valid[0] && (head_ready || (array_full && tag_valid));

    // The waiting tag's raw time plus the least offset bounds every later tag of the link, as the horizon does,
    // so a head no later than that leaves as a normal release. The compare only feeds the slot's forced flag.
    assign waiting_floor = tag_raw + {{7{min_offset[16]}}, min_offset};
    assign below_waiting = no_later(entry[0].stamp, waiting_floor);
    assign forced = !keep_ready && !below_waiting;

    // The release test uses a flag compared one cycle early against the horizon of that cycle, to keep the
    // comparator off the array's select fan-out. The horizon never moves back, so the flag only errs late.
    assign keep_ready = no_later(entry[0].stamp, horizon);
    assign upper_ready = entry_valid[1] && no_later(entry[1].stamp, horizon);
    assign incoming_ready = no_later(tag_time, horizon);

    always_comb begin
        if (insert && !release_head) begin
            head_ready_next = not_after[0] ? keep_ready : incoming_ready;
        end else if (release_head && !insert) begin
            head_ready_next = upper_ready;
        end else if (release_head && insert) begin
            head_ready_next = not_after[1] ? upper_ready : incoming_ready;
        end else begin
            head_ready_next = entry_valid[0] && keep_ready;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_ready <= 1'b0;
        end else begin
            head_ready <= active && !link_hold_core && head_ready_next;
        end
    end

    // Window judgment at release
    assign window_offset = entry[0].stamp - marker_time;
    assign in_window = marker_valid && (window_offset < window_length);
    assign keep = entry[0].marker || in_window;
    assign push = release_head && keep;
    assign pop = head_pop && out_valid;

    // Sorted array
    always_comb begin
        for (int i = 0; i < REORDER_DEPTH; i++) begin
            not_after[i] = entry_valid[i] && no_later(entry[i].stamp, tag_time);
        end
    end

    for (genvar i = 0; i < REORDER_DEPTH; i++) begin : g_entry
        tag_t next_entry;
        logic next_valid;
        tag_t lower_entry;
        logic lower_valid;
        logic lower_not_after;
        tag_t upper_entry;
        logic upper_valid;
        logic upper_not_after;
        logic own_not_after;

        // Neighbours, with fixed values past either end
        if (i == 0) begin : g_bottom
            assign lower_entry = incoming;
            assign lower_valid = 1'b1;
            assign lower_not_after = 1'b1;
            assign own_not_after = 1'b1;
        end else begin : g_lower
            assign lower_entry = entry[i-1];
            assign lower_valid = entry_valid[i-1];
            assign lower_not_after = not_after[i-1];
            assign own_not_after = not_after[i];
        end

        if (i == REORDER_DEPTH - 1) begin : g_top
            assign upper_entry = incoming;
            assign upper_valid = 1'b0;
            assign upper_not_after = 1'b0;
        end else begin : g_upper
            assign upper_entry = entry[i+1];
            assign upper_valid = entry_valid[i+1];
            assign upper_not_after = not_after[i+1];
        end

        // An incoming tag equal to an entry goes behind it. On insert with release the departing head counts as
        // no later than the incoming tag, so a tag earlier than the head takes slot 0.
        always_comb begin
            next_entry = entry[i];
            next_valid = entry_valid[i];
            if (insert && !release_head) begin
                if (!not_after[i]) begin
                    if (lower_not_after) begin
                        next_entry = incoming;
                        next_valid = 1'b1;
                    end else begin
                        next_entry = lower_entry;
                        next_valid = lower_valid;
                    end
                end
            end else if (release_head && !insert) begin
                next_entry = upper_entry;
                next_valid = upper_valid;
            end else if (release_head && insert) begin
                if (upper_not_after) begin
                    next_entry = upper_entry;
                    next_valid = 1'b1;
                end else if (own_not_after) begin
                    next_entry = incoming;
                    next_valid = 1'b1;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid[i] <= 1'b0;
            end else if (link_hold_core) begin
                entry_valid[i] <= 1'b0;
            end else begin
                entry_valid[i] <= next_valid;
            end
        end

        // Entry gate
        // The gate opens exactly in the cycles in which next_entry differs from the entry, which is every
        // release and, on an insert, the entries at and above the insertion point.
        logic entry_enable;
        logic entry_clk;
        tag_t stored;

        assign entry_enable = release_head ? (!insert || upper_not_after || own_not_after) : (insert && !not_after[i]);

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= next_entry;
        end

        assign entry[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            array_count <= '0;
        end else if (link_hold_core) begin
            array_count <= '0;
        end else if (insert && !release_head) begin
            array_count <= array_count + 1'b1;
        end else if (release_head && !insert) begin
            array_count <= array_count - 1'b1;
        end
    end

    // Output queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (link_hold_core) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (pop && skid_valid) begin
            skid_valid <= 1'b0;
        end else if (pop || !out_valid) begin
            out_valid <= push;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    // The read slot only selects the head. The write slot and the second entry have their own registers, so the
    // merge's compare does not start behind the slot load enables.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 1'b0;
            second_slot <= 1'b1;
        end else if (pop) begin
            read_slot <= !read_slot;
            second_slot <= read_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
        end else if (link_hold_core) begin
            write_slot <= read_slot;
        end else if (push) begin
            write_slot <= !write_slot;
        end
    end

    // The write slot is loaded whether or not a tag is pushed, because it is free until the push counts it
    for (genvar slot = 0; slot < 2; slot++) begin : queue_slot
        logic slot_enable;
        logic slot_clk;
        tag_t slot_entry;
        logic slot_forced;

        assign slot_enable = queue_room && write_slot == 1'(slot);

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_entry <= entry[0];
            slot_forced <= forced;
        end

        assign queue_entry[slot] = slot_entry;
        assign queue_forced[slot] = slot_forced;
    end

    assign head_time = queue_entry[read_slot].stamp;
    assign head_site = queue_entry[read_slot].site;
    assign head_marker = queue_entry[read_slot].marker;
    assign head_forced = queue_forced[read_slot];
    assign skid = queue_entry[second_slot];

    // Hold the merge off the head during a hold, so a tag counted by the flush is never also merged
    assign head_valid = out_valid && !link_hold_core;

    // Last released marker
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_valid <= 1'b0;
            marker_age <= '0;
        end else if (link_hold_core) begin
            marker_valid <= 1'b0;
            marker_age <= '0;
        end else if (release_head && entry[0].marker) begin
            marker_valid <= 1'b1;
            marker_age <= '0;
        end else if (marker_valid) begin
            marker_age <= marker_age + 1'b1;
            if (marker_age == 12'hfff) begin
                marker_valid <= 1'b0;
            end
        end
    end

    logic marker_enable;
    logic marker_clk;

    assign marker_enable = release_head && entry[0].marker;

    clock_gate u_marker_gate (
        .clk         (clk),
        .enable      (marker_enable),
        .test_enable (scan_en),
        .gated_clk   (marker_clk)
    );

    always_ff @(posedge marker_clk) begin
        marker_time <= entry[0].stamp;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_window_inc <= 1'b0;
        end else begin
            rejected_window_inc <= release_head && !keep;
        end
    end

    // Horizon
    assign estimate_jump = insert && (!active || no_later(estimate, tag_raw));

    // A tag waiting at the input means the merge is holding the link back, so the latency bound no longer covers
    // it. The estimate holds until that tag goes in, because the quiet advance would otherwise carry the horizon past
    // it and past the tags queued behind it in the corrector and FIFO, whose raw times are no earlier.
    assign input_blocked = tag_valid && !tag_ready;

    always_comb begin
        if (estimate_jump) begin
            estimate_next = tag_raw;
            hold_count_next = latency_bound;
        end else if (input_blocked) begin
            estimate_next = estimate;
            hold_count_next = latency_bound;
        end else if (hold_count != 16'd0) begin
            estimate_next = estimate;
            hold_count_next = hold_count - 16'd1;
        end else begin
            estimate_next = estimate + 24'd1000;
            hold_count_next = 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            estimate <= '0;
            hold_count <= '0;
            horizon <= '0;
        end else if (link_hold_core) begin
            active <= 1'b0;
            estimate <= '0;
            hold_count <= '0;
            horizon <= '0;
        end else begin
            active <= active || insert;
            estimate <= estimate_next;
            hold_count <= hold_count_next;
            horizon <= estimate_next + {{7{min_offset[16]}}, min_offset};
        end
    end

    // Reference time
    // The estimate follows the tags being inserted, so it falls behind the clock while a backlog drains. The
    // reference time keeps pace with the clock instead, and it is never behind the estimate. It steps 999 LSB a cycle
    // rather than 1000, so it cannot run ahead of the front-end time base for a core clock within 0.1%.
    assign reference_step = reference_time + 24'd999;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_time <= '0;
        end else if (!active) begin
            reference_time <= estimate_next;
        end else if (no_later(reference_step, estimate)) begin
            reference_time <= estimate;
        end else begin
            reference_time <= reference_step;
        end
    end

    // Lower bound on every tag held behind the merge input register. It is one cycle old, which is safe because
    // the horizon only advances and no new tag is earlier than the horizon or the waiting tag's floor.
    // The floor goes into the bound because a head at or below it leaves the full array in the cycle it gets
    // there, before the horizon has caught up. The other link's heads below it would otherwise turn late.
    // The compares run side by side, and the array head is set against whichever of the other two won. Being
    // no later than the larger of the horizon and the floor is being no later than either.
    assign incoming_floor = (tag_valid && !no_later(waiting_floor, horizon)) ? waiting_floor : horizon;
    assign skid_lowest = skid_valid && (no_later(skid.stamp, horizon) || (tag_valid && no_later(skid.stamp, waiting_floor)));
    assign entry_below_skid = no_later(entry[0].stamp, skid.stamp);
    assign entry_below_floor = keep_ready || (tag_valid && below_waiting);
    assign entry_lowest = entry_valid[0] && (skid_lowest ? entry_below_skid : entry_below_floor);

    always_comb begin
        if (entry_lowest) begin
            lowest = entry[0].stamp;
        end else if (skid_lowest) begin
            lowest = skid.stamp;
        end else begin
            lowest = incoming_floor;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            earliest <= '0;
        end else begin
            earliest <= lowest;
        end
    end

    assign rob_count = 5'(array_count) + 5'(out_valid) + 5'(skid_valid);

endmodule
