# Limits that no layout meets, for the self-test of the checks
SELFTEST_INSERTION_LIMIT_NS := 0.01
SELFTEST_SKEW_LIMITS_NS := core_clk 0.001 link_a_clk 0.001 link_b_clk 0.001
SELFTEST_DECISION_WINDOW_NS := -4.35 -4.30
SELFTEST_UTILISATION := --low 10.0 --high 11.0
SELFTEST_RESTART_LIMIT_NS := 100
