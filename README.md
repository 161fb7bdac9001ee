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

**Status: not signed off.** The block is placed at full size and has a
clock tree. Routing, GDS and the whole sign-off run are open (see below).

## Targets

Each figure names the run or check that made it. Runs place-2, cts-2 and
grt-2 are of the RTL at commit 88dcebe. Commit 661000a then changed three
units (see Open), and run place-3 is the placement of that RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | -1.1 ps after the clock tree (old RTL); -76.9 ps at placement (current RTL) | cts-2, place-3 (runs/) |
| Hold at SS and FF | slack >= 0 | +4.7 ps after the clock tree, placement parasitics | cts-2 |
| Bin rate | 2 cycles per bin at 8 channels a slot | 2.000 | bench `throughput` (signoff bench) |
| Latency, bank address register to east port | <= 12 cycles | 10 cycles, every bin checked by an RTL assertion | bench `latency` |
| Flops behind clock gates | >= 90% | 99.50% of 11,714 | `scripts/cell_mix.py`, synthesized netlist of place-3 |
| SLVT cells | <= 35% | 11.57% | `scripts/cell_mix.py`, same netlist |
| Idle standard-cell power | <= 15% of full load | not measured: needs the routed netlist | - |
| Partial-load standard-cell power | <= 45% of full load | not measured: needs the routed netlist | - |
| Static IR drop per rail | <= 3% | not measured: needs the routed database | - |
| Standard cells | about 50,000 (limit 100,000) | 86,761 after synthesis | place-3 |

Figures without a run are open. Sign-off timing with extracted parasitics has
not been run. The SRAM timing rests on the kit's typical-only fake models, so
any figure that includes them is an estimate.

## Closed and open

Closed:

- Specification, interface description, design review and integration notes
  (`doc/`).
- Bit-exact reference model (`model/`) and a self-checking top-level bench of
  twelve runs (`tb/`). It passes on the RTL with line and branch coverage above
  90% and the mutant bars met (signoff `lock,design,bench,coverage,mutants`).
  The survivors that no test allowed by the specification can catch are listed
  in `tb/README.rst`.
- Full RTL of every unit (`rtl/`) and constraints for both modes
  (`constraints/`).
- On the layout of run place-2, signoff's `size`, `structure`, `crossings`,
  `gatesim` (synthesized and placed netlists) and `--early` checks pass. The
  own scan shift simulation passes all 16 chains of run place-1.
- The flow through the clock tree, with the clock balanced by measurement
  (cts-2). Global routing of cts-1 had no overflow.

Open:

- Detailed routing, the ECO stage, GDS, hand-off views and the whole
  sign-off run. None has finished on this design yet, so the block is not
  signed off. `signoff/pending` lists every check that needs the routed
  database.
- The RTL of 661000a gives each lerp lane its own column fraction (lerp slot 0
  was -33 ps after the first clock tree), splits the IoU's weighted product
  over two stages (-13 ps), and removes the seven reorder entries that were
  never written (review row R6). Its placement (place-3) clears those paths but
  misses by 76.9 ps from the select of the new reorder hold into the bin sum,
  whose fanout the placer buffered for about 230 ps; a copy of that flag per
  lane is the next RTL change, and then the flow runs again from synthesis.
- `signoff/power_sources.toml` was written from the grid of run place-2 and
  must be written again (`make flow-bumps`) for the next outline.
- Power ratios and IR drop, which need the routed database; their scripts and
  the bump feed points are in place.
- RTL freeze is not declared, since the changes above have not been through the
  flow.
- The cell count is 1.7 times the planned 50,000. The lerp slots (two slots of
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
| `make signoff` | the whole sign-off run on the final layout, from a clean checkout through GDS |
| `make scan-shift`, `make power-ratios` | own checks of the layout that signoff does not make |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with the
slang front end, Verilator 5, Icarus Verilog and Python 3. `.ci/run` installs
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
