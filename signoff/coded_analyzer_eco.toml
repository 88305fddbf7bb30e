# ---------------------------------------------------------------------------
# coded_analyzer_eco.toml
# Sign-off configuration of the ECO revision
# ---------------------------------------------------------------------------

include  = ["signoff/coded_analyzer.limits.toml", "signoff/power_sources.toml",
            "signoff/coded_analyzer_checks.toml", "signoff/coded_analyzer_eco.frozen.toml"]
design   = "eco/design.json"
patience = 4

[vars]
# the patched synthesis, the ECO stage's folder, which holds its copy of
# the base, and the ECO trim stage's results (make eco-trim)
results = "build/eco/flow/results/ihp-sg13g2/coded_analyzer/base"
stage   = "build/eco/flow/results/ihp-sg13g2/coded_analyzer/eco"
layout  = "build/eco/flow/results/ihp-sg13g2/coded_analyzer/eco_trim"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The start is the stage's copy of the routed base database. The ECO keeps
# the clock tree as built: the new registers are spare flops that were
# sinks of their clock gate's leaves from the start. Every cell of the base
# keeps its place. The exceptions, in coded_analyzer_eco.frozen.toml, are
# the cells that the ECO removed, the used spare flops under their old and
# new names, and the used spare gates that the patch sized up and
# legalization moved.
[frozen]
start  = "$stage/7_0_base.odb"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "The patch rebuilds the record field of word 15 on both ports, so the gates of the old field multiplexer feed nothing and are removed, and with them the tie cells of the spare gates and flops that the patch took. Each spare flop that holds a new register takes that register's name, so that the equivalence proof pairs it; it keeps its place and clock leaf, and only its name changes. The two tie-rule cells are exchanged for tie-low cells in their places under the RTL's instance names of the tie-rule cells, so that the proof against the RTL pairs them, and the start's two tie-high cells are removed. A spare gate that the patch takes and whose wires are long takes the next drive strength, and legalization moves the wider cell up to 15 um from its old place. The stage's timing round on its own extraction sizes cells up within their footprint class, and legalization moves some of those beside their old places (four base cells on run 23's database: _145149_, fanout3301, fanout3466 and wire10048)."
