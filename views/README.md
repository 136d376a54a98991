# Hand-off views (generated)

Copied by `make views` from the build folder of a finished `make signoff` run
(`build/<level>/views/`); do not edit. The sign-off configuration of each level
lists every file here under `[[rebuilt]]`, so that each sign-off run holds the
committed copy equal to the view that its own build wrote.

| File | Written by |
|---|---|
| `<level>.lef` | the flow's abstract writer (`make lane-views`, `make top-views`) |
| `<level>_slow.lib`, `_typical.lib`, `_fast.lib` | the flow's timing-model writer, one session a corner, from the clock-only views SDC (no driving cell) |
| `<level>_func.sdc`, `<level>_shift.sdc` | the level's mode constraints, as signed off |
| `<level>.v` | the final gate-level netlist (6_final.v) |

The GDS, SPEF and DEF are not committed; the release tables give their sizes
and SHA-256 (`make release-notes`, doc/release_files.rst).
