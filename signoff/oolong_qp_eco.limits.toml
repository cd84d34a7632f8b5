# Port budgets of the ECO revision: the load stream on the south edge and the tightened result
# outputs. Listed first in the ECO's configuration, since the first matching port entry binds.
[[timing.port]]
name = ["ld_valid", "ld_data*", "ld_last"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["ld_ready"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["res_valid", "res_data*", "res_last"]
modes = ["func"]
output_ns = [0.0, 4.8]
