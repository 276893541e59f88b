# Inputs of `make views-unit`

`run.sh` runs the views' generators on these files and on broken copies of
them, and `expect.tcl` holds the values worked out by hand.

- `tiny.sdf`, `drivers.txt`, `modules.txt`: a hand-written SDF with a wire
  from a port, a wire inside, a cell inside a module, a clock buffer whose own
  name holds a divider, an SRAM macro and its checks, and a gate and a flop
  with arcs and checks between the same pins with and without a condition
  (values of signoff_10's OA211x2 `u_lut_builder/_17263_` at TT, from B to Y),
  for `flow/derate_sdf.py`.
- `raw.lib`: four pins (`core_clk`, `core_rst_n`, `fetch_valid`,
  `stream_valid`) cut by hand from the raw view that `flow/timing_model.tcl`
  wrote of signoff_7's final layout at SS in func mode (run handoff_3, commit
  aa361ed).
- `flat.txt`, `model.txt`, `loads.txt`: the lines of that run's flat, model
  and loads sessions for the same pins, for `flow/fold_views.tcl`.
