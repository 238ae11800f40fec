// Skew correction of one link's tags against its pixel map.
// Each tag reads its map word at {page, pixel}, and one cycle after DOUT is
// registered the offset is added and photons of disabled pixels are rejected.
// Results wait in a four-entry queue for the reorder buffer, and a read is
// issued only when that queue has room for every tag already past the input
// register, so the reorder buffer's ready never reaches the macro.
module tag_corrector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_hold_core,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_tag,

    output logic        tag_valid,
    input  logic        tag_ready,
    output logic [23:0] tag_raw,
    output logic [23:0] tag_time,
    output logic [5:0]  tag_site,
    output logic        tag_marker,

    output logic        rejected_map_inc,
    output logic [2:0]  corrector_count,

    input  logic        map_req,
    input  logic        map_write,
    input  logic [7:0]  map_addr,
    input  logic [31:0] map_wdata,
    output logic        map_ack,
    output logic [31:0] map_rdata,

    input  logic [23:0] swap_time,
    input  logic        swap_time_valid,
    output logic        marker_seen,
    output logic [23:0] marker_raw,
    output logic        page,
    output logic        switched
);

    localparam int QUEUE_DEPTH = 4;
    localparam int SPI_WAIT_LIMIT = 16;

    typedef struct packed {
        logic [23:0] raw;
        logic [23:0] time_corrected;
        logic [5:0]  site;
        logic        marker;
    } queue_entry_t;

    // Input register

    logic        input_valid;
    logic [31:0] input_tag;
    logic        tag_issue;

    assign in_ready = !link_hold_core && (!input_valid || tag_issue);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_tag <= '0;
        end else if (link_hold_core) begin
            input_valid <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                input_tag <= in_tag;
            end
            input_valid <= (in_valid && in_ready) || (input_valid && !tag_issue);
        end
    end

    // Page for this tag
    // A tag at or after swap_time (modulo 2^24) takes the new page, and so does
    // every later tag, because each link sends in raw time order.

    logic after_swap;
    logic page_flip;
    logic tag_page;
    logic [23:0] swap_distance;
    logic [11:0] swap_age;
    logic swap_expired;

    assign swap_distance = input_tag[23:0] - swap_time;
    assign after_swap = swap_distance < 24'h800000;
    assign page_flip = swap_time_valid && !switched && after_swap;
    assign tag_page = page ^ page_flip;

    // A link with no tag at or after swap_time switches 4096 cycles after it was
    // latched, before the modulo compare with swap_time can flip. The age runs
    // through a link hold, which clears none of the page state.
    assign swap_expired = swap_age == 12'hfff;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_age <= '0;
        end else if (!swap_time_valid) begin
            swap_age <= '0;
        end else if (!switched) begin
            swap_age <= swap_age + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page <= 1'b0;
            switched <= 1'b0;
        end else if (!swap_time_valid) begin
            switched <= 1'b0;
        end else if (!switched && ((tag_issue && after_swap) || swap_expired)) begin
            page <= !page;
            switched <= 1'b1;
        end
    end

    // Map arbitration
    // SPI takes any cycle without a tag read. After 16 cycles of waiting it
    // takes the next cycle and the tag read waits instead.

    logic       spi_busy;
    logic       spi_waiting;
    logic       spi_grant;
    logic       spi_force;
    logic       spi_pending;
    logic [4:0] spi_wait_cycles;
    logic       credit;
    logic       read_pending;
    logic       lookup_valid;
    logic [2:0] queue_count;

    assign spi_waiting = map_req && !spi_busy;
    assign spi_force = spi_wait_cycles >= 5'(SPI_WAIT_LIMIT);
    assign credit = 3'(read_pending) + 3'(lookup_valid) + queue_count <= 3'(QUEUE_DEPTH - 1);
    assign tag_issue = input_valid && !link_hold_core && credit && !(spi_waiting && spi_force);
    assign spi_grant = spi_waiting && !tag_issue;
    assign spi_busy = spi_pending || map_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_wait_cycles <= '0;
            spi_pending <= 1'b0;
            map_ack <= 1'b0;
        end else begin
            if (spi_waiting && !spi_grant) begin
                spi_wait_cycles <= spi_wait_cycles + 5'd1;
            end else begin
                spi_wait_cycles <= '0;
            end

            spi_pending <= spi_grant;
            map_ack <= spi_pending;
        end
    end

    // Map store

    logic        map_enable;
    logic [7:0]  map_address;
    logic [31:0] map_word;
    logic [31:0] read_word;

    assign map_enable = tag_issue || spi_grant;
    assign map_address = spi_grant ? map_addr : {tag_page, input_tag[31:25]};

    sram_1p_256x32 u_map (
        .clk        (clk),
        .enable     (map_enable),
        .write_en   (spi_grant && map_write),
        .addr       (map_address),
        .write_data (map_wdata),
        .read_data  (read_word)
    );

    // DOUT only changes after a read, so the register loads on every edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_word <= '0;
        end else begin
            map_word <= read_word;
        end
    end

    assign map_rdata = map_word;

    // Tag alongside its map read

    logic [23:0] pending_raw;
    logic        pending_marker;
    logic [23:0] lookup_raw;
    logic        lookup_marker;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            pending_raw <= '0;
            pending_marker <= 1'b0;
            lookup_valid <= 1'b0;
            lookup_raw <= '0;
            lookup_marker <= 1'b0;
        end else begin
            read_pending <= tag_issue;
            lookup_valid <= read_pending && !link_hold_core;

            if (tag_issue) begin
                pending_raw <= input_tag[23:0];
                pending_marker <= input_tag[24];
            end

            lookup_raw <= pending_raw;
            lookup_marker <= pending_marker;
        end
    end

    // Offset add and enable check
    // A tag here when the hold starts is counted lost by the monitor, so it must
    // not be counted rejected as well.

    logic [5:0]  lookup_site;
    logic [16:0] lookup_offset;
    logic        lookup_enable;
    logic        accept;
    logic        reject;
    queue_entry_t corrected;

    assign lookup_site = map_word[5:0];
    assign lookup_offset = map_word[22:6];
    assign lookup_enable = map_word[23];
    assign accept = lookup_valid && !link_hold_core && (lookup_marker || lookup_enable);
    assign reject = lookup_valid && !link_hold_core && !lookup_marker && !lookup_enable;

    assign corrected.raw = lookup_raw;
    assign corrected.time_corrected = lookup_raw + {{7{lookup_offset[16]}}, lookup_offset};
    assign corrected.site = lookup_site;
    assign corrected.marker = lookup_marker;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_map_inc <= 1'b0;
            marker_seen <= 1'b0;
            marker_raw <= '0;
        end else begin
            rejected_map_inc <= reject;
            marker_seen <= tag_issue && input_tag[24];

            if (tag_issue && input_tag[24]) begin
                marker_raw <= input_tag[23:0];
            end
        end
    end

    // Output queue, head at entry 0

    logic [QUEUE_DEPTH-1:0] queue_valid;
    queue_entry_t           queue [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_valid_next;
    queue_entry_t           queue_next [QUEUE_DEPTH];
    logic                   pop;

    assign pop = tag_valid && tag_ready;

    always_comb begin
        queue_valid_next = queue_valid;
        queue_next = queue;

        if (pop) begin
            for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
                queue_valid_next[i] = queue_valid[i + 1];
                queue_next[i] = queue[i + 1];
            end
            queue_valid_next[QUEUE_DEPTH - 1] = 1'b0;
        end

        // Entries stay packed from 0, so the push goes to the first free one
        if (accept) begin
            for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
                if (!queue_valid_next[i] && (i == 0 || queue_valid_next[i - 1])) begin
                    queue_next[i] = corrected;
                end
            end
            queue_valid_next = {queue_valid_next[QUEUE_DEPTH-2:0], 1'b1};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= '0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue[i] <= '0;
            end
        end else begin
            queue_valid <= link_hold_core ? '0 : queue_valid_next;
            queue <= queue_next;
        end
    end

    assign queue_count = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]);

    assign tag_valid = queue_valid[0] && !link_hold_core;
    assign tag_raw = queue[0].raw;
    assign tag_time = queue[0].time_corrected;
    assign tag_site = queue[0].site;
    assign tag_marker = queue[0].marker;

    // Occupancy for the flush count

    assign corrector_count = 3'(input_valid) + 3'(read_pending) + 3'(lookup_valid) + queue_count;

endmodule
