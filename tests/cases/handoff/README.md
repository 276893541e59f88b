# Inputs of `make handoff-check-fails`

- `torne_sas_slow_release_1_0.lib`: release 1.0's Liberty view at SS, as
  the release run signoff_7 wrote it at commit d105ce5 with that commit's
  `flow/timing_model.tcl` (`write_timing_model` alone, on plain delays, from
  the functional constraints without `set_driving_cell`). Read back against
  the flat layout as a late and an early view, it is optimistic, and the
  read-back must fail on it.
