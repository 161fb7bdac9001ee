# Erigeron-ROI

Erigeron-ROI is the region-proposal and ROI-align block of an edge-AI camera
SoC's detection accelerator. It decodes the RPN head's anchors, keeps the top
64 by score, runs NMS to at most 32 proposals, orders them by pyramid level and
row, and pools each one to 7 x 7 bins of INT8 features from a refill stream,
one bin every 2 cycles per channel group. It is one flat block,
`erigeron_roi`, in ASAP7 at 1.0 GHz with ten SRAM macros.

![Routed erigeron_roi](doc/layout_routed.png)

The picture is the routed GDS of run route-1, M2 to M7 (M2 blue, M3 green, M4
yellow, M5 orange, M6 red, M7 violet): the eight banks in the middle with the
read data crossing them on M5 and M6, proposal logic west, lerp slots east.
`doc/layout.png` shows the placement of run place-4 by unit, and
`doc/ir_map.png` the static drop of run signoff-1.

**Status: not signed off.** The RTL is frozen at commit 5471e3c. It was laid
out again with a new clock structure (cts-4), global-route layer adjustments
(grt-4) and a detailed route (route-2) that ends without violations. On the
flow's extraction of route-2, setup is +6.7 ps, port-register skew is 30.1 ps
(clk) and 25.9 ps (ring_clk) against 50, and hold misses by 15.6 ps on 18
ends, which the ECO stage repairs. The whole sign-off run of that layout has
not been recorded yet; the latest whole run is signoff-1, of the earlier
layout. Figures below name their run.

## Targets

Each figure names the run or check that made it. All runs are of the frozen
RTL (5471e3c); their records are in `runs/`. Flow figures are the flow's own
timer on its own extraction; sign-off figures are the `signoff` command's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +6.7 ps (flow, extracted) | route-2, ECO stage's extraction |
| Hold at SS, TT and FF, both modes | slack >= 0 | -15.6 ps on 18 ends before the ECO (flow, extracted); signoff-1: -11.6 / -11.6 / -10.9 ps | route-2; signoff-1 `slack` |
| Port-register clock skew | 5% of the period (50 ps) | 30.1 ps clk, 25.9 ps ring_clk (flow, extracted); signoff-1: 72 ps | route-2; signoff-1 `clocks` |
| Bin rate | 2 cycles per bin at 8 channels a slot | 2.000 (goal `bin_rate_product` 16, at most 16) | signoff-1 `bench`, `goals` |
| Latency, bank address register to east port | <= 12 cycles | 10 cycles, every bin checked by an RTL assertion; not measured at gate level (the bench may not reach inside the design) | bench `latency` |
| Flops behind clock gates | >= 90% | 99.51% of 11,723 | `scripts/cell_mix.py`, synthesized netlist |
| SLVT cells | <= 35% | 10.14% | `scripts/cell_mix.py`, same netlist |
| Idle standard-cell power | <= 15% of full load | 4.5% (signoff-1, earlier clock structure) | `scripts/power_ratios.py` |
| Partial-load standard-cell power | <= 45% of full load | 47.6% (signoff-1, earlier clock structure): **missed there**; the new structure is not measured yet | same |
| Static IR drop per rail | <= 3% | 2.88% VDD, 2.35% VSS (signoff-1; same grid now) | signoff-1 `ir` |
| Standard cells | about 50,000 (limit 100,000) | 88,849 after synthesis; 83,890 by signoff's count (buffers and ties aside) at signoff-1 | synthesis, signoff-1 `size` |
| Die | at most 35,608 um2 (locked) | 264.816 x 134.460 um (35,607 um2) | floorplan |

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
- Clock structure (cts-4): balanced on global-route parasitics, delay behind
  the unit gates where the enable allows, scan chains re-stitched by clock
  leaf (leaf changes along the chains 7,714 to 2,127, hold buffers 6,584 to
  4,131). Port skew on route-2's extraction is 30.1 ps against 72 ps at
  signoff-1.
- Global route without overflow with demand moved from M2 and M3 to M4 and
  M5 (grt-4), and a detailed route without violations in 1 h 11 min
  (route-2).
- Hand-off views by `make flow-views` (abstract LEF, Liberty per corner,
  resolved SDC per mode, pin order from the database, netlist, SPEF, GDS),
  each read back; tried on clock-tree databases, not yet on a final one.
- Power report (`make power-report-write`): the three workloads by group,
  both ratios, cell mix, IR and the toggles of the operand-isolation
  registers; it needs routed power runs.

Open (each is in `signoff/pending` with its figure and cause):

- Hold on route-2 until the ECO stage finishes: its router first met 825,000
  markers in untouched routing, because the extractor rewrites the wires it
  reads; the stage now extracts in a session of its own.
- A whole recorded `make signoff` run (`record`), and with it the sign-off
  figures of the new layout, partial-load power among them.
- Operand isolation is shown by structure and by toggle counts of the power
  runs, not by bench assertions, which the design check refuses because they
  name registers inside the design.
- The latency bound is checked by an RTL assertion on every bin, not at gate
  level.
- The region fractions of `flow/macro_place.tcl` are shares of the core width
  (28.5%, 44% and 27.6%, as the specification's floorplan table gives); their
  comment still names the 228 um core of an earlier outline.
- The block is flat, so there is no hierarchy to time flat.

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
| `make flow-views` | hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make own-checks` | gated-flop and SLVT shares, and the four-state run after reset, on the synthesized netlist |
| `make signoff` | from a clean checkout through GDS: the whole sign-off run (recorded in `runs/signoff.csv`), the own checks, power ratios and the scan shift on the final layout |
| `make scan-shift`, `make power-ratios` | own checks of the layout that signoff does not make |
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
