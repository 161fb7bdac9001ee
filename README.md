# Erigeron-ROI

Erigeron-ROI is the region-proposal and ROI-align block of an edge-AI camera
SoC's detection accelerator. It decodes the RPN head's anchors, keeps the top
64 by score, runs NMS to at most 32 proposals, orders them by pyramid level and
row, and pools each one to 7 x 7 bins of INT8 features from a refill stream,
one bin every 2 cycles per channel group. It is one flat block,
`erigeron_roi`, in ASAP7 at 1.0 GHz with ten SRAM macros.

![Routed erigeron_roi](doc/layout_routed.png)

The picture is the final GDS of run route-2 (signoff-2), M2 to M7 (M2 blue, M3 green, M4
yellow, M5 orange, M6 red, M7 violet): the eight banks in the middle with the
read data crossing them on M5 and M6, proposal logic west, lerp slots east.
`doc/layout.png` shows the placement of run place-4 by unit, and
`doc/ir_map.png` the static drop of run signoff-1.

**Status: not signed off.** The RTL is frozen at commit 5471e3c. Its
layout with the new clock structure (cts-4, grt-4, route-2) went through the
first recorded `make signoff` (signoff-2, at commit d365695, row in
`runs/signoff.csv`): 27 checks pass, among them port skew (31.6 ps) and setup
(+6.7 ps); hold misses by up to 15.6 ps on 5 to 8 ends at the intakes, and
clock slew is 75.6 ps on 13 register clock pins against 60. Partial-load
power is 46.3% against 45%. All figures below come from signoff-2 unless
another run is named.

## Targets

Each figure names the run or check that made it. All runs are of the frozen
RTL (5471e3c); their records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +6.7 ps (TT +163, FF +229) | signoff-2 `slack` |
| Hold at SS and FF, both modes | slack >= 0 | -15.6 ps SS, -11.1 TT, -6.5 FF (5 / 8 / 7 ends): **missed**, the ECO's repair is off (eco-1) | signoff-2 `slack` |
| Port-register clock skew | 5% of the period (50 ps) | 31.6 ps | signoff-2 `clocks` |
| Clock slew at TT | 60 ps | 75.6 ps on 13 pins behind one balancing chain: **missed** | signoff-2 `clocks` |
| Bin rate | 2 cycles per bin at 8 channels a slot | 2.000 (goal `bin_rate_product` 16, at most 16) | signoff-2 `bench`, `goals` |
| Latency, bank address register to east port | <= 12 cycles | 10 cycles, every bin checked by an RTL assertion; not measured at gate level (the bench may not reach inside the design) | bench `latency` |
| Flops behind clock gates | >= 90% | 99.51% of 11,723 | `scripts/cell_mix.py`, signoff-2 |
| SLVT cells | <= 35% | 10.14% | `scripts/cell_mix.py`, signoff-2 |
| Idle standard-cell power | <= 15% of full load | 3.6% (0.585 of 16.043 mW) | `make power-ratios`, signoff-2 |
| Partial-load standard-cell power | <= 45% of full load | 46.3% (7.430 of 16.043 mW): **missed** (47.6% at signoff-1) | same |
| Static IR drop per rail | <= 3% | 2.88% VDD (20.2 mV), 2.35% VSS | signoff-2 `ir` |
| Standard cells | about 50,000 (limit 100,000) | 88,849 after synthesis; 83,890 by signoff's count (buffers and ties aside); 94,726 placed | signoff-2 `size`, `placement` |
| Die | at most 35,608 um2 (locked) | 264.816 x 134.460 um (35,607 um2), 56.7% utilization | signoff-2 |

The SRAM timing and power rest on the kit's typical-only fake models and on
the per-macro power estimates of the specification, so any figure that
includes them is an estimate. The planned size of about 50,000 cells was set
before the lerp slots were sized: two slots of eight lanes, three lerps a
lane, are about a third of the cells, and `SLOT_CHANNELS` 4, the only smaller
value, needs a pipeline of 13 cycles against the limit of 12.

## Closed and open

Closed:

- Specification, interface description (with the outcome of every request
  that meets another on one resource), design review and integration notes
  (`doc/`). RTL freeze at commit 5471e3c.
- Bit-exact reference model (`model/`) and a self-checking bench of twelve
  runs (`tb/`), with checks of the first cycle after each reset and of a ring
  reset while frames are pooled; CI runs lock, design, bench, coverage and
  mutants.
- A recorded `make signoff` (signoff-2) through the committed configuration:
  synthesis, layout, ECO stage, final stage, views, the whole run with
  `--record`, own checks, power ratios, power report and scan shift. The build
  folder began empty; the steps' measured times add up to about 3 h 13 min,
  though it was not timed as one uninterrupted run. Thread counts are fixed
  and the Makefile runs one target at a time.
- Clock structure (cts-4): balanced on global-route parasitics, delay behind
  the unit gates where the enable allows, scan chains re-stitched by clock
  leaf (hold buffers 6,584 to 4,131). Port skew 72 ps at signoff-1, 31.6 ps
  at signoff-2.
- Global route with demand moved from M2 and M3 to M4 and M5 (grt-4), and a
  detailed route without violations in 1 h 11 min (route-2).
- Hand-off views from the final database (`make flow-views`): abstract LEF,
  Liberty at SS, TT and FF, resolved SDC for `func` and `shift`, pin order,
  netlist, SPEF and GDS, each read back; the small ones are committed in
  `views/` and sign-off's `rebuilt` check compares them with the build.
- Power report (`build/checks/power_report.rst`, written by `make signoff`):
  the three workloads by group, both ratios, cell mix, IR and slack, and the
  operand-isolation registers, which toggle 0 times in the idle run.

Open (each is in `signoff/pending` with its figure and cause):

- Hold: -15.6 ps on 5 to 8 ends at the intakes. The ECO stage's repair is
  off, because its route did not converge (eco-1): four tries, the last two
  meeting about 3,000 markers of M1 and M2 spacing next to the new cells,
  with HB4xp67 cells and again with BUFx2 cells once `flow/eco.tcl` applied
  the dont-use list. The cause is not found; the next try routes again the
  nets of the cells next to each new one as well.
- Clock slew 75.6 ps on 13 pins: the BUFx4 meant to end a balancing chain was
  drawn at its input. Fixed in `flow/clock_post.tcl` after signoff-2; it needs
  a new tree and route.
- Partial-load power 46.3% against 45%, after two clock structures (47.6% and
  46.3%). The clock tree's buffers above the unit gates keep 2.70 of 4.54 mW
  at partial load.
- Operand isolation is shown by structure and by toggle counts of the power
  runs, not by bench assertions, which the design check refuses because they
  name registers inside the design.
- The latency bound is checked by an RTL assertion on every bin, not at gate
  level.
- The hand-off SDC holds one reference register per mode, while sign-off picks
  one per corner; the read-back compares them on the writing session only
  (`views/README.rst`).
- The region shares of `flow/macro_place.tcl` (28.5%, 44% and 27.6% of the
  core width) come from the specification's floorplan table and are given in
  um for the frozen core there; they were not derived again from the frozen
  netlist's unit areas, which its flat names do not give.
- No release is declared: release 1.0 waits for a run with the fixes above.

## Use

The test command, also run by CI:

    make ci

It runs `signoff run signoff/erigeron_roi.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan check, `signoff run --early`
on the placed database, and each own check against its bad input.

Other targets:

| Target | Result |
|---|---|
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | layout stages, each rerun when its inputs' content changes |
| `make flow-views` | hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, resolved SDC per mode, pin order; each read back (`views/README.rst`) |
| `make own-checks` | gated-flop and SLVT shares, and the four-state run after reset, on the synthesized netlist |
| `make signoff` | from a clean checkout through GDS and views: the whole sign-off run (recorded in `runs/signoff.csv`), the own checks, power ratios, power report and scan shift on the final layout; its steps took about 3 h 13 min on 15 cores and 48 GB (signoff-2) |
| `make scan-shift`, `make power-ratios`, `make power-report` | own checks and the hand-off power report of the layout, which signoff does not make |
| `make flow-worst-by-unit` | worst setup and hold slack of each unit (`scripts/worst_by_unit.tcl`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with the
slang front end, Verilator 5, Icarus Verilog, Python 3 and KLayout's Python
module (for `scripts/gds_picture.py`). `.ci/run` installs
the Debian packages that the scripts use and stops if a tool is missing.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench inputs and expected outputs, and bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, pins, scan, clock and ECO scripts and the flow settings |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | record of layout runs |
