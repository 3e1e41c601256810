# Model comparison cases

These files hold a slow corner of the eco6b database, cut down to a few ports of every interface, for `make views-models-selftest`.

| File | Contents |
| --- | --- |
| `block_slow.txt` | Block figures written by `views_models.tcl` |
| `good_slow.lib` | Timing model of the same ports, written with the SPEF read again before `write_timing_model`, so it agrees with the figures |
| `moved_slow.lib` | The same model with the setup of a rising `hist_valid` moved 10 ps later |

The comparison must pass on `good_slow.lib` and report exactly one failing arc on `moved_slow.lib`.
