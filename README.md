# Erigeron-ROI

Erigeron-ROI is the region-proposal and ROI-align block of an edge-AI camera
SoC's detection accelerator. It decodes the RPN head's anchors, keeps the top
64 by score, runs NMS to at most 32 proposals, orders them by pyramid level and
row, and pools each one to 7 x 7 bins of INT8 features from a refill stream,
one bin every 2 cycles per channel group. It is one flat block,
`erigeron_roi`, in ASAP7 at 1.0 GHz with ten SRAM macros.

![Placed erigeron_roi](doc/layout.png)

The picture shows run place-2, colored by unit (flops carry their unit's name):
banks in the middle, proposal logic west, lerp slots south and east.

**Status: not signed off.** The RTL is frozen at commit 5471e3c. Its layout
has a clock tree and a global route without overflow (runs place-4, cts-3,
grt-3); detailed routing, the ECO stage, the GDS and the whole sign-off run
are open (see below).

## Targets

Each figure names the run or check that made it. Runs place-4, cts-3 and
grt-3 are of the frozen RTL (5471e3c); their records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +0.09 ps after repair at global route (flow's figure, global-route parasitics); extracted figure open | grt-3 |
| Hold at SS and FF | slack >= 0 | +5.0 ps after repair at global route (flow's figure) | grt-3 |
| Bin rate | 2 cycles per bin at 8 channels a slot | 2.000 | bench `throughput` (signoff bench) |
| Latency, bank address register to east port | <= 12 cycles | 10 cycles, every bin checked by an RTL assertion; not shown in the gate-level runs | bench `latency` |
| Flops behind clock gates | >= 90% | 99.51% of 11,723 | `scripts/cell_mix.py`, synthesized netlist of place-4 |
| SLVT cells | <= 35% | 10.14% | `scripts/cell_mix.py`, same netlist |
| Idle standard-cell power | <= 15% of full load | not measured: needs the routed netlist | - |
| Partial-load standard-cell power | <= 45% of full load | not measured: needs the routed netlist | - |
| Static IR drop per rail | <= 3% | not measured: needs the routed database | - |
| Standard cells | about 50,000 (limit 100,000) | 88,849 after synthesis; 83,890 by signoff's count (buffers and ties aside) | place-4, signoff `size` on grt-3 |

Figures without a run are open. Sign-off timing with extracted parasitics has
not been run. The SRAM timing rests on the kit's typical-only fake models, so
any figure that includes them is an estimate.

## Closed and open

Closed:

- Specification, interface description, design review and integration notes
  (`doc/`). RTL freeze is declared in the specification (section 8) at commit
  5471e3c: die 264.816 x 134.460 um (35,607 um2), core 260.496 x 130.140 um.
- Bit-exact reference model (`model/`) and a self-checking top-level bench of
  twelve runs (`tb/`). On the frozen RTL it passes with 99.0% of lines and
  98.3% of branches covered, and 28 of 30 and 18 of 20 mutants caught
  (signoff `lock,design,bench,coverage,mutants`, which CI runs). The survivors
  that no test allowed by the specification can catch are listed in
  `tb/README.rst`.
- Full RTL of every unit (`rtl/`) and constraints for both modes
  (`constraints/`).
- The flow through global routing on the frozen RTL: clock tree balanced by
  measurement, setup and hold repaired at both corners, no routing overflow
  (grt-3).
- On the grt-3 database, used as a stand-in for the final one: signoff's
  `size`, `structure`, `crossings`, `equiv` and `gatesim` (all 24 runs) pass,
  and the own scan shift simulation passes all 16 chains (11,723 flops). The
  kit's deck found no judged marker in the grid and placed cells of grt-2.

Open:

- Detailed routing of grt-3, the ECO stage, the GDS, the hand-off views and the
  whole sign-off run (`make signoff`). So the block is not signed off, and
  `signoff/pending` lists every check that needs the routed database.
- Power ratios and IR drop, which need the routed database; their scripts and
  the bump feed points (`signoff/power_sources.toml`, written from this
  outline's grid) are in place.
- The latency bound is checked by an RTL assertion on every bin; the
  gate-level runs pass the latency run's data checks but do not measure the
  latency, since the bank address register is not visible at the ports.
- The cell count is 1.8 times the planned 50,000. The lerp slots (two slots of
  eight lanes, three lerps a lane) are about a third of it. `SLOT_CHANNELS` is
  8, since the only other value allowed, 4, needs a pipeline that the stage plan
  shows at 13 cycles of latency, over the limit of 12.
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
