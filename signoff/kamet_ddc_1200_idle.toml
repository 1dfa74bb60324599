# Stand-in for the locked idle test of the 1.2 GHz grade: the grade's configuration, run
# on the bench copy whose STATUS read is moved (make grade-function-idle, which sets
# grade_design). Under its own name, so that the grade's pending rows for that test do
# not apply to it.
include = ["signoff/kamet_ddc_1200.toml"]
