`verilator_config
tracing_off -file "*/tb/*"
tracing_off -file "*/model/*"
tracing_off -file "*/macros/*"
tracing_off -file "*/tests/activity/*"
