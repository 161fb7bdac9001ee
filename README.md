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

**Status: not signed off.** The RTL is frozen at commit 5471e3c. Its layout is
routed without violations (route-1), and the whole sign-off run on that
database (signoff-1, taken before the ECO stage) passes every check except
hold slack (-11.6 ps), port skew (72 ps) and the record. The partial-load
power target is missed (47.6% against 45%). See below.

## Targets

Each figure names the run or check that made it. All runs are of the frozen
RTL (5471e3c); their records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +1.6 ps (TT +159, FF +225) | signoff-1 `slack` |
| Hold at SS, TT and FF | slack >= 0 | -11.6 / -11.6 / -10.9 ps (16 / 122 / 181 ends): **missed**, the ECO stage that repairs it did not finish | signoff-1 `slack` |
| Port-register clock skew | 5% of the period (50 ps) | 72 ps at SS (6 of 596 port registers): **missed** | signoff-1 `clocks` |
| Bin rate | 2 cycles per bin at 8 channels a slot | 2.000 (goal `bin_rate_product` 16, at most 16) | signoff-1 `bench`, `goals` |
| Latency, bank address register to east port | <= 12 cycles | 10 cycles, every bin checked by an RTL assertion; not measured in the gate-level runs | bench `latency` |
| Flops behind clock gates | >= 90% | 99.51% of 11,723 | `scripts/cell_mix.py`, synthesized netlist of place-4 |
| SLVT cells | <= 35% | 10.14% | `scripts/cell_mix.py`, same netlist |
| Idle standard-cell power | <= 15% of full load | 4.5% (0.738 of 16.567 mW) | `scripts/power_ratios.py` on signoff-1 |
| Partial-load standard-cell power | <= 45% of full load | 47.6% (7.888 of 16.567 mW): **missed** | same |
| Static IR drop per rail | <= 3% | 2.88% VDD (20.2 mV), 2.35% VSS | signoff-1 `ir` |
| Standard cells | about 50,000 (limit 100,000) | 88,849 after synthesis; 83,890 by signoff's count (buffers and ties aside); 97,226 placed | place-4, signoff-1 `size`, `placement` |
| Die | 54% utilization, 2:1 outline | 264.816 x 134.460 um (35,607 um2), 57.3% after routing | place-4, signoff-1 |

The SRAM timing and power rest on the kit's typical-only fake models and on
the per-macro power estimates of the specification, so any figure that
includes them is an estimate.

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
- The flow from synthesis to a routed, filled database and a GDS: clock tree
  balanced by measurement, setup and hold repaired at both corners at the tree
  and at global route, global route without overflow, detailed route with no
  violation (place-4, cts-3, grt-3, route-1).
- On that database (signoff-1): `design`, `bench`, `coverage`, `mutants`,
  `gatesim` (24 gate-level runs), `size`, `equiv`, `rtl`, `structure`,
  `crossings`, `placement`, `macros`, `grid`, `routing`, `antenna` (the kit
  has no antenna rules), `power`, `ir`, `drc`, `lvs` (metal traced to pins,
  since the kit has no LVS deck), `corners`, `parasitics`, `electrical`,
  `sdc`, `constrained`, `exceptions` and `goals` pass.
- Own checks on the same layout: idle power 4.5% of full load, and the scan
  shift simulation through all 16 chains (11,723 flops) passes. The own
  checks on the synthesized netlist pass (gated flops 99.51%, SLVT 10.14%,
  no unknown control output after reset).

Open (each is in `signoff/pending` with its figure and cause):

- Hold: 181 ends at FF miss by up to 10.9 ps, and a few input ports at SS and
  TT by 11.6 ps, after extraction. The committed flow's ECO stage
  (`flow/eco.tcl`) repairs on extracted parasitics; its first run found 128
  ends and sized 296 cells, then was killed by the out-of-memory killer (31 GB)
  because a sign-off run shared the machine. So `make signoff` from a clean
  checkout has not yet run through to its own whole run, and signoff-1 was
  taken on the database before the ECO, through a scratch configuration.
- Port skew: the BUFx4 chains that balance free registers were sized on the
  M5 clock-wire estimate before routing; the routed clock is faster, so six
  port registers arrive up to 72 ps after the mean. Balancing on global-route
  parasitics is the next change to `flow/clock_post.tcl`.
- Partial-load power 47.6% against 45%: the balancing chains ahead of the
  clock gates (1.2 mW) and the tree buffers keep toggling at partial load.
  The same clock-structure change addresses it; it needs a new tree and
  route.
- `record`: no whole run of the committed configuration has been recorded in
  `runs/signoff.csv` yet.
- The latency bound is checked by an RTL assertion on every bin; the
  gate-level runs pass the latency run's data checks but do not measure the
  latency, since the bank address register is not visible at the ports.
- The hand-off views (`make flow-views`) have not been written from a final
  database of the committed flow.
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
