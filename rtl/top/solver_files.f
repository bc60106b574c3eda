rtl/top/solver_trig.sv
rtl/top/solver_divider.sv
rtl/top/solver_cmac.sv
rtl/top/solver.sv
