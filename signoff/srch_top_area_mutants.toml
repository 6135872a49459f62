# Mutants of the area ECO's changed modules at the top: every other module is
# simulated as written, so the draw of 30 and 20 more in control logic falls
# in the scheduler and peak_sort, which held the slots that the ECO removes,
# and in the top's own glue, which sign-off does not let a configuration
# keep. The engine's own modules lie
# inside srch_engine, which is kept whole. Only the function
# checks are run from this file (signoff run ... --only mutants).
include = "signoff/srch_top_area.toml"
name = "srch_top_area_mutants"

[[mutants.keep]]
module = "smp_capture"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "smp_fifo"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "smp_writer"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "xbar"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "mask_unit"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "axi_slave"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "regfile"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "res_stream"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "srch_sync"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "srch_reset_sync"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "srch_clock_gate"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "srch_sram_1p"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "srch_sram_2p"
reason = "the draw is held to the changed modules"

[[mutants.keep]]
module = "srch_engine"
reason = "the draw is held to the changed modules"
