# ---------------------------------------------------------------------------
# coded_analyzer.toml
# Sign-off configuration of the base revision
# ---------------------------------------------------------------------------

include  = ["signoff/coded_analyzer.limits.toml", "signoff/power_sources.toml",
            "signoff/coded_analyzer_checks.toml"]
design   = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/coded_analyzer/base"
# the routed database signed off: the trim stage's (the Makefile's
# SIGNED_RESULTS); -D layout=... names another stage's, such as the
# closure stage's
layout  = "build/flow/results/ihp-sg13g2/coded_analyzer/trim"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"
