# Sign-off settings of the 1.0 GHz grade (lce), included by signoff/lce.toml as signoff/lce_grade$grade.toml
# The workload runs at the bench's default clk_core period of 1 ns, the grade's own.
