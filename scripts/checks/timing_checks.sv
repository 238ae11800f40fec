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

    realtime clock_time = -1.0e9;
    realtime d_time [2] = '{-1.0e9, -1.0e9};
    realtime scd_time [2] = '{-1.0e9, -1.0e9};
    realtime sce_time [2] = '{-1.0e9, -1.0e9};
    realtime release_time = -1.0e9;
    int      violations = 0;

    // A change at t breaks a window around the clock edge at c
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

    always @(posedge CLK) begin
        for (int i = 0; i < 2; i++) begin
            if (!SCE && inside_window(d_time[i], $realtime, SETUP_D, HOLD_D)) report("setup D", $realtime, d_time[i]);
            if (SCE && inside_window(scd_time[i], $realtime, SETUP_SCD, HOLD_SCD)) report("setup SCD", $realtime, scd_time[i]);
            if (inside_window(sce_time[i], $realtime, SETUP_SCE, HOLD_SCE)) report("setup SCE", $realtime, sce_time[i]);
        end
        if (RESET_B && inside_window(release_time, $realtime, RECOVERY, REMOVAL)) report("recovery", $realtime, release_time);
        clock_time = $realtime;
    end

    always @(D) begin
        if (!SCE && inside_window($realtime, clock_time, SETUP_D, HOLD_D)) report("hold D", clock_time, $realtime);
        d_time[1] = d_time[0];
        d_time[0] = $realtime;
    end

    always @(SCD) begin
        if (SCE && inside_window($realtime, clock_time, SETUP_SCD, HOLD_SCD)) report("hold SCD", clock_time, $realtime);
        scd_time[1] = scd_time[0];
        scd_time[0] = $realtime;
    end

    always @(SCE) begin
        if (inside_window($realtime, clock_time, SETUP_SCE, HOLD_SCE)) report("hold SCE", clock_time, $realtime);
        sce_time[1] = sce_time[0];
        sce_time[0] = $realtime;
    end

    always @(posedge RESET_B) begin
        if (inside_window($realtime, clock_time, RECOVERY, REMOVAL)) report("removal", clock_time, $realtime);
        release_time = $realtime;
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

    always @(posedge CLK) begin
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
    end

    always @(MEN) begin
        if (inside_window($realtime, clock_time, SETUP_MEN, HOLD_MEN)) report("hold MEN", clock_time, $realtime);
        men_time = $realtime;
    end

    always @(WEN) begin
        if (access_enabled && inside_window($realtime, clock_time, SETUP_WEN, HOLD_WEN)) report("hold WEN", clock_time, $realtime);
        wen_time = $realtime;
    end

    always @(REN) begin
        if (access_enabled && inside_window($realtime, clock_time, SETUP_REN, HOLD_REN)) report("hold REN", clock_time, $realtime);
        ren_time = $realtime;
    end

    always @(ADDR) begin
        if (access_any && inside_window($realtime, clock_time, SETUP_ADDR, HOLD_ADDR)) report("hold ADDR", clock_time, $realtime);
        addr_time = $realtime;
    end

    always @(DIN) begin
        if (access_write && inside_window($realtime, clock_time, SETUP_DIN, HOLD_DIN)) report("hold DIN", clock_time, $realtime);
        din_time = $realtime;
    end

    always @(BM) begin
        if (access_any && inside_window($realtime, clock_time, SETUP_BM, HOLD_BM)) report("hold BM", clock_time, $realtime);
        bm_time = $realtime;
    end

    final if (violations > 3) $display("TIMING %m %0d violations in all", violations);

endmodule
