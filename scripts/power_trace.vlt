`verilator_config

// Trace the block alone. Tracing off for a file would also drop every
// instance below it, so the rules go by scope.
tracing_off -scope "trq_power_tb*"
tracing_on -scope "trq_power_tb.bench.dut*"
