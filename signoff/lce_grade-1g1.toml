# Sign-off settings of the 1.1 GHz grade (lce-1g1), included by signoff/lce.toml as signoff/lce_grade$grade.toml
# The power check wants the workload at the period that the mode func signs off, so the bench gets clk_core at
# 909 ps (its +period_ns plusarg; the first on the command line is the one that the bench reads).
[power]
workload = "test=workload +period_ns=0.909"
