// Setup, hold, recovery and removal checkers for the SDF runs (limits in ps)

// The limits are ports, not parameters, so that thousands of checkers with
// their own limits need no module of their own in Verilator.
module flop_check (
    input     CLK,
    input     D,
    input     SCD,
    input     SCE,
    input     RESET_B,
    input int SETUP_D,
    input int HOLD_D,
    input int SETUP_SCD,
    input int HOLD_SCD,
    input int SETUP_SCE,
    input int HOLD_SCE,
    input int RECOVERY,
    input int REMOVAL
);

    localparam integer OFF = -100000;

    // Each window runs from (clock - setup) to (clock + hold). A window that is
    // empty or switched off gets bounds that no change can fall between.
    real     d_before = 0.0, d_after = -1.0e9, scd_before = 0.0, scd_after = -1.0e9;
    real     sce_before = 0.0, sce_after = -1.0e9, reset_before = 0.0, reset_after = -1.0e9;
    realtime clock_time = -1.0e9, d_time = -1.0e9, d_last = -1.0e9, scd_time = -1.0e9, scd_last = -1.0e9;
    realtime sce_time = -1.0e9, release_time = -1.0e9, now;
    int      violations = 0;
    logic    clock_level = 1'bx, d_level = 1'bx, scd_level = 1'bx, sce_level = 1'bx, reset_level = 1'bx;

    function automatic real lower(int before_ps, int after_ps);
        return (before_ps == OFF && after_ps == OFF) || before_ps + after_ps <= 0 ? 0.0 : real'(before_ps) / 1000.0;
    endfunction

    function automatic real upper(int before_ps, int after_ps);
        return (before_ps == OFF && after_ps == OFF) || before_ps + after_ps <= 0 ? -1.0e9 : real'(after_ps) / 1000.0;
    endfunction

    initial begin
        #0;
        d_before = lower(SETUP_D, HOLD_D);
        d_after = upper(SETUP_D, HOLD_D);
        scd_before = lower(SETUP_SCD, HOLD_SCD);
        scd_after = upper(SETUP_SCD, HOLD_SCD);
        sce_before = lower(SETUP_SCE, HOLD_SCE);
        sce_after = upper(SETUP_SCE, HOLD_SCE);
        reset_before = lower(RECOVERY, REMOVAL);
        reset_after = upper(RECOVERY, REMOVAL);
        clock_level = CLK;
        d_level = D;
        scd_level = SCD;
        sce_level = SCE;
        reset_level = RESET_B;
    end

    function automatic void report(string kind, realtime c, realtime t);
        violations++;
        if (violations <= 3)
            $display("TIMING %s %m clock %.3f ns, change %.3f ns", kind, c, t);
    endfunction

    // Changes from an unknown value are the start of simulation, not events
    // that silicon would see, so neither they nor a first clock edge out of an
    // unknown level are checked.

    always @(CLK) begin
        if (CLK === 1'b1 && clock_level === 1'b0) clock_edge();
        clock_level = CLK;
    end

    // Data windows count only out of reset: a register held in reset ignores
    // its data, and a chip reset changes data at any phase.
    task automatic clock_edge();
        now = $realtime;
        if (RESET_B === 1'b1 && !SCE && ((d_time > now - d_before && d_time < now + d_after) ||
                     (d_last > now - d_before && d_last < now + d_after)))
            report("setup D", now, d_time);
        if (RESET_B === 1'b1 && SCE && ((scd_time > now - scd_before && scd_time < now + scd_after) ||
                    (scd_last > now - scd_before && scd_last < now + scd_after)))
            report("setup SCD", now, scd_time);
        if (RESET_B === 1'b1 && sce_time > now - sce_before && sce_time < now + sce_after) report("setup SCE", now, sce_time);
        if (RESET_B && release_time > now - reset_before && release_time < now + reset_after)
            report("recovery", now, release_time);
        clock_time = now;
    endtask

    always @(D) begin
        if (d_level === 1'b0 || d_level === 1'b1) begin
            d_last = d_time;
            d_time = $realtime;
            if (RESET_B === 1'b1 && d_time < clock_time + d_after && !SCE && d_time > clock_time - d_before)
                report("hold D", clock_time, d_time);
        end
        d_level = D;
    end

    always @(SCD) begin
        if (scd_level === 1'b0 || scd_level === 1'b1) begin
            scd_last = scd_time;
            scd_time = $realtime;
            if (RESET_B === 1'b1 && scd_time < clock_time + scd_after && SCE && scd_time > clock_time - scd_before)
                report("hold SCD", clock_time, scd_time);
        end
        scd_level = SCD;
    end

    always @(SCE) begin
        if (sce_level === 1'b0 || sce_level === 1'b1) begin
            sce_time = $realtime;
            if (RESET_B === 1'b1 && sce_time < clock_time + sce_after && sce_time > clock_time - sce_before)
                report("hold SCE", clock_time, sce_time);
        end
        sce_level = SCE;
    end

    always @(RESET_B) begin
        if (RESET_B === 1'b1 && reset_level === 1'b0) begin
            release_time = $realtime;
            if (release_time < clock_time + reset_after && release_time > clock_time - reset_before)
                report("removal", clock_time, release_time);
        end
        reset_level = RESET_B;
    end

    final if (violations > 3) $display("TIMING %m %0d violations in all", violations);

endmodule

// One SRAM port: each pin group against the port clock, under the access that
// the macro's own checks name
module sram_port_check (
    input        CLK,
    input        MEN,
    input        WEN,
    input        REN,
    input [11:0] ADDR,
    input [31:0] DIN,
    input [31:0] BM,
    input int    SETUP_MEN,
    input int    HOLD_MEN,
    input int    SETUP_WEN,
    input int    HOLD_WEN,
    input int    SETUP_REN,
    input int    HOLD_REN,
    input int    SETUP_ADDR,
    input int    HOLD_ADDR,
    input int    SETUP_DIN,
    input int    HOLD_DIN,
    input int    SETUP_BM,
    input int    HOLD_BM
);

    localparam integer OFF = -100000;

    realtime clock_time = -1.0e9;
    realtime men_time = -1.0e9;
    realtime wen_time = -1.0e9;
    realtime ren_time = -1.0e9;
    realtime addr_time = -1.0e9;
    realtime din_time = -1.0e9;
    realtime bm_time = -1.0e9;
    bit      access_write = 0;
    bit      access_any = 0;
    bit      access_enabled = 0;
    int      violations = 0;

    function automatic bit inside_window(realtime t, realtime c, int before_ps, int after_ps);
        if (before_ps == OFF && after_ps == OFF) return 0;
        if (before_ps + after_ps <= 0) return 0;
        return t > c - real'(before_ps) / 1000.0 && t < c + real'(after_ps) / 1000.0;
    endfunction

    function automatic void report(string kind, realtime c, realtime t);
        violations++;
        if (violations <= 3)
            $display("TIMING %s %m clock %.3f ns, change %.3f ns", kind, c, t);
    endfunction

    logic        clock_level = 1'bx, men_level = 1'bx, wen_level = 1'bx, ren_level = 1'bx;
    logic [11:0] addr_level = 'x;
    logic [31:0] din_level = 'x, bm_level = 'x;

    always @(CLK) begin
        if (CLK === 1'b1 && clock_level === 1'b0) clock_edge();
        clock_level = CLK;
    end

    task automatic clock_edge();
        if (inside_window(men_time, $realtime, SETUP_MEN, HOLD_MEN)) report("setup MEN", $realtime, men_time);
        if (MEN && inside_window(wen_time, $realtime, SETUP_WEN, HOLD_WEN)) report("setup WEN", $realtime, wen_time);
        if (MEN && inside_window(ren_time, $realtime, SETUP_REN, HOLD_REN)) report("setup REN", $realtime, ren_time);
        if (MEN && (WEN || REN) && inside_window(addr_time, $realtime, SETUP_ADDR, HOLD_ADDR))
            report("setup ADDR", $realtime, addr_time);
        if (MEN && WEN && inside_window(din_time, $realtime, SETUP_DIN, HOLD_DIN)) report("setup DIN", $realtime, din_time);
        if (MEN && (WEN || REN) && inside_window(bm_time, $realtime, SETUP_BM, HOLD_BM)) report("setup BM", $realtime, bm_time);
        clock_time = $realtime;
        access_enabled = MEN;
        access_write = MEN && WEN;
        access_any = MEN && (WEN || REN);
    endtask

    always @(MEN) begin
        if (^men_level !== 1'bx && inside_window($realtime, clock_time, SETUP_MEN, HOLD_MEN)) report("hold MEN", clock_time, $realtime);
        if (^men_level !== 1'bx) men_time = $realtime;
        men_level = MEN;
    end

    always @(WEN) begin
        if (^wen_level !== 1'bx && access_enabled && inside_window($realtime, clock_time, SETUP_WEN, HOLD_WEN)) report("hold WEN", clock_time, $realtime);
        if (^wen_level !== 1'bx) wen_time = $realtime;
        wen_level = WEN;
    end

    always @(REN) begin
        if (^ren_level !== 1'bx && access_enabled && inside_window($realtime, clock_time, SETUP_REN, HOLD_REN)) report("hold REN", clock_time, $realtime);
        if (^ren_level !== 1'bx) ren_time = $realtime;
        ren_level = REN;
    end

    always @(ADDR) begin
        if (^addr_level !== 1'bx && access_any && inside_window($realtime, clock_time, SETUP_ADDR, HOLD_ADDR)) report("hold ADDR", clock_time, $realtime);
        if (^addr_level !== 1'bx) addr_time = $realtime;
        addr_level = ADDR;
    end

    always @(DIN) begin
        if (^din_level !== 1'bx && access_write && inside_window($realtime, clock_time, SETUP_DIN, HOLD_DIN)) report("hold DIN", clock_time, $realtime);
        if (^din_level !== 1'bx) din_time = $realtime;
        din_level = DIN;
    end

    always @(BM) begin
        if (^bm_level !== 1'bx && access_any && inside_window($realtime, clock_time, SETUP_BM, HOLD_BM)) report("hold BM", clock_time, $realtime);
        if (^bm_level !== 1'bx) bm_time = $realtime;
        bm_level = BM;
    end

    final if (violations > 3) $display("TIMING %m %0d violations in all", violations);

endmodule
