# Erigeron-ROI

Erigeron-ROI is the region-proposal and ROI-align block of an edge-AI camera
SoC's detection accelerator. It decodes the RPN head's anchors, keeps the top
64 by score, runs NMS to at most 32 proposals, orders them by pyramid level and
row, and pools each one to 7 x 7 bins of INT8 features from a refill stream,
one bin every 2 cycles per channel group. It is one flat block,
`erigeron_roi`, in ASAP7 at 1.0 GHz with ten SRAM macros.

![Routed erigeron_roi](doc/layout_routed_signoff7.png)

The picture is the final GDS of run signoff-7, the signed-off layout of
release 1.1, M2 to M7 (M2 blue, M3 green, M4 yellow, M5 orange, M6 red, M7
violet), written by `scripts/gds_picture.py`: the eight banks in the middle
with the read data crossing them on M5 and M6, proposal logic west, lerp
slots east. `doc/layout_routed.png` is the same view of release 1.0
(signoff-3), `doc/layout_routed_signoff9.png` of run signoff-9 (release
1.2's RTL of f9ccecb, not signed off), `doc/layout.png` the placement of run
place-4 by unit, and `doc/ir_map.png` the static drop of run signoff-1.

## Status

The table gives each release, the layout run that judged it and its verdict
from the machine's `signoff` command. Release notes are in `doc/release.rst`,
run records in `runs/`.

| Release | RTL | Layout run | Verdict |
|---|---|---|---|
| 1.0 (tag `v1.0`, commit e1d27e5) | 5471e3c | signoff-3 | **SIGNOFF PASS**; the partial-load power target missed (46.5% against 45%) |
| 1.1 (commit b046967, not tagged) | b046967 | signoff-7 | **SIGNOFF PASS**, 29 checks; `views/` holds its hand-off views |
| 1.2 (`main`) | ef2b4e6 | signoff-13 (not finished) | **not signed off**: no `make signoff` of this RTL has finished; signoff-13 (`runs/signoff_13.rst`) was stopped in round 2 of the ECO's repair on the routed wires, after round 1 left setup -13.2 ps on one end at SS and hold +5.0 ps on the extracted route. The last finished one (commit 9d56fc0, RTL of ff2c884) ended **SIGNOFF FAIL** on equiv, electrical and slack (setup -15.2 ps at SS); on signoff-11's ECO database setup misses by 8.4 ps at SS and hold by 0.3 ps at FF |

Every figure in this readme names its run. A `make signoff` of commit 9d56fc0
(RTL of ff2c884, flow of 132539c) was run to its end on two other machines;
its figures are quoted from that run's report in `runs/signoff_10.rst`. Run
signoff-11 used the RTL of ef2b4e6 and the flow of d5f5694, and run
signoff-12 the same RTL with the flow of 22b6200.

Release 1.2 repairs three defects of release 1.1's RTL, each after a bench
test that failed on it (records `runs/repair_2.rst` and
`runs/repair_3.rst`). Two are in the refill intake, which now keeps the
beats that it has taken across a core reset, except a refill frame start
already paired with a list, and empties its buffer only at a core reset
during which a ring reset acts, whatever the order in which the resets were
released before (interface description, sections 5.3, 5.4 and 6). The third
is in the copy-handshake assertions, whose bookkeeping now starts at the
reset. Three later RTL changes serve timing and slew only: the sample
generator registers its box extents with the command box (84eb385), the
bank SRAMs' clock gates are ICGx2 cells (ff2c884), and so are the port clock
gates of both register files (ef2b4e6). `make verify` passes on the RTL of
ef2b4e6 (bench 16 of 16, coverage, mutants). An earlier layout,
run signoff-8 of commit efcd400, lacks the second intake repair and stopped
in its ECO stage (record `runs/signoff_8.rst`); it is not carried on.

## Targets

Each figure names the run or check that made it. The release 1.0 column is
of the frozen RTL (5471e3c), run signoff-3; the last column is release 1.1's
layout, run signoff-7 (commit b046967). Release 1.2's layout has no sign-off
figures yet. Records are in `runs/`.

| Target | Limit | Measured (release 1.0) | Source | Release 1.1, signoff-7 |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +9.9 ps (TT +149, FF +217) | signoff-3 `slack` | +5.1 ps (TT +136, FF +204) |
| Hold at SS and FF, both modes | slack >= 0 | +16.5 ps SS, +8.4 TT, +2.9 FF, both modes | signoff-3 `slack` | +10.9 ps SS, +8.7 TT, +6.4 FF, both modes |
| Port-register clock skew | 5% of the period (50 ps) | 31.0 ps (SS; TT 22.5, FF 25.0); `ring_clk` 24.1 ps | signoff-3 `clocks` | 22.6 ps (SS; TT 20.2, FF 22.8); `ring_clk` 30.0 ps |
| Clock slew at TT | 60 ps | 39.8 ps | signoff-3 `clocks` | 40.8 ps |
| Bin rate | 2 cycles per bin at 8 channels a slot | 2.000 (goal `bin_rate_product` 16, at most 16) | signoff-3 `bench`, `goals` | 2.000 |
| Latency, bank address register to east port | <= 12 cycles | 10 cycles: every bin by an RTL assertion, and on the routed netlist 9,390 bins at 10 cycles with the bank-pin and east-port events equal to the RTL in every cycle | bench `latency`; `make latency-gate` on the signoff-2 netlist | 10 cycles; on the signoff-4 netlist 9,390 bins at 10 cycles, events equal to the RTL (`make latency-gate`) |
| Flops behind clock gates | >= 90% | 99.51% of 11,723 | `scripts/cell_mix.py`, signoff-3 | 99.48% of 11,729 (routed netlist of the views) |
| SLVT cells | <= 35% | 10.14% | `scripts/cell_mix.py`, signoff-3 | 7.53% of 97,333 (routed netlist of the views) |
| Idle standard-cell power | <= 15% of full load | 3.6% (0.582 of 16.143 mW) | `make power-ratios`, signoff-3 | 4.9% (0.766 of 15.714 mW) |
| Partial-load standard-cell power | <= 45% of full load | 46.5% (7.503 of 16.143 mW): **missed** (47.6% signoff-1, 46.3% signoff-2) | `make power-ratios`, signoff-3 | 40.5% (6.356 of 15.714 mW): met |
| Static IR drop per rail | <= 3% | 2.88% VDD (20.2 mV), 2.35% VSS | signoff-3 `ir` | 0.80% VDD (5.57 mV), 0.74% VSS |
| Standard cells | about 50,000 (limit 100,000) | 88,849 after synthesis; 83,890 by signoff's count (buffers and ties aside); 95,922 placed | signoff-3 `size`, `placement` | 87,136 after synthesis (signoff `size`); 97,333 in the routed netlist of the views |
| Die | at most 35,608 um2 (locked) | 264.816 x 134.460 um (35,607 um2), 57.0% utilization | signoff-3 | 35,291 um2 (signoff-7 `runs/signoff.csv`), core 33,592 um2 |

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
  (`doc/`).
- Bit-exact reference model (`model/`) and a self-checking bench of twelve
  runs (`tb/`), with checks of the first cycle after each reset, both orders
  of the reset releases at power-up, and random power-up values; CI runs
  lock, design, bench, coverage and mutants.
- Releases 1.0 (signoff-3) and 1.1 (signoff-7) passed sign-off, with hand-off
  views (abstract LEF, Liberty at SS, TT and FF, resolved SDC for `func` and
  `shift`, pin order, netlist, SPEF and GDS, each read back) from the final
  database; `views/` holds release 1.1's and sign-off's `rebuilt` check
  compares them with the build.
- Partial-load power: release 1.1's unit-gate clock distribution meets it,
  40.5% of full load (6.356 of 15.714 mW) and 4.9% idle in signoff-7
  (`make power-ratios`). Release 1.0 missed it (46.5% against 45% in
  signoff-3, best 46.3% in signoff-2), as its release notes say.
- Operand isolation: assertions in the RTL (specification, section 7.3),
  each seen to fail on a copy with its gate held open.

Open:

- Release 1.2's layout is not signed off.
  - The last finished `make signoff`, of commit 9d56fc0, ended
    **SIGNOFF FAIL** on equiv (3 registers whose loads the scan restitch
    had moved), electrical (the register files' clock gates at 359 ps of
    slew against 320) and slack (setup -15.2 ps on 16 ends at SS)
    (`runs/signoff_10.rst`, section 2). The RTL and flow now carry a mend
    for each.
  - On signoff-11's ECO database (`runs/signoff_11.rst`, section 4),
    `equiv`, `structure`, `electrical`, `clocks` and `routing` pass, and
    `slack` misses: setup -8.4 ps on 2 ends at SS (the sorter's group 2
    clock-gate enable) and hold -0.3 ps at one scan input at FF, in both
    modes. That database still held 481 router markers; their cause and
    mend are in the same record, section 5.
  - Run signoff-12 (`runs/signoff_12.rst`) builds main's layout with the
    mended ECO route. Its route stage is clean, as signoff-11's; it was
    stopped in its ECO stage, so it has no sign-off verdict.
  - Run signoff-13 (`runs/signoff_13.rst`), from an empty build folder,
    repeats it to the route, and its ECO's whole-design route ended with 0
    markers. Its first ECO start stopped on a crash of the setup repair on
    the routed wires (buffer removal on extracted nets), which commit
    8ee5d51 mends. The second start was stopped in round 2 of the repair
    on the routed wires: after round 1, setup read -13.2 ps at the sorter's
    group 2 clock-gate enable (as in signoff-11) and hold +5.0 ps.

  Until a layout passes, the signed-off layout and the committed views are
  release 1.1's, whose RTL has the three defects above, and the pending row
  `release_1_1` stands.
- The ECO steps added for signoff-9 have run only partly. The clock split
  (a buffer for a clock net whose sinks read over 200 ps of slew) found no
  such net in signoff-9 or signoff-11. The useful-skew step
  (`flow/eco_skew.tcl`) put in 43 stages in signoff-9 and 72 in signoff-11.
  The repair on the routed wires (`flow/eco_routed.tcl`) took signoff-9's
  hold from -21.1 to +5.3 ps in a session of its own (hold only, as it then
  was). It has not yet ended inside a `make signoff`.
- No uninterrupted `make signoff` from a clean checkout has ended within the
  5 hours that it must fit in (pending row `make_signoff_time`). signoff-7
  took 24,065 s from an empty build folder. signoff-12 took 17,361 s from
  synthesis to the end of its detailed route (clock stage 4,452 s, detailed
  route 10,607 s), on a machine whose cores took 2.9 times signoff-11's
  detailed-route time for the same route. signoff-13 took 8,814 s to the
  end of its detailed route, and with the ECO, final, views and sign-off a
  run takes about six hours on its machine.
- The ECO routes the whole design after a pin access and a global route of
  its own (`FLOW_ECO_ROUTE=full`, the default). The route of the changed
  nets only (`FLOW_ECO_ROUTE=incremental`) ended clean at its first start
  once (signoff-7, 500 nets); in signoff-9 it left 40 markers on 775 nets
  and in signoff-11 481 (pending row `eco_incremental`). The repair rounds
  on the routed wires still route only their changed nets first.
- The flow's own reading of the shift-mode SDC of the views at FF gives hold
  -2.1 ps on 3 paths from input ports, where sign-off's `slack` reads
  +6.4 ps in shift mode. It follows from the port budgets' reference register
  that each session chooses: with sign-off's register the same path reads
  +13.2 ps (`runs/signoff_8.rst`, section 5). Why sign-off's session chooses
  another register was not traced. The hand-off SDC holds one reference
  register per mode, while sign-off picks one per corner (`views/README.rst`).
- Clock-gate pins, which sign-off's clock slew does not judge, read up to
  135 ps at SS at the lerp-slot lane gates on signoff-7's global route.
- The gate-level latency run (`make latency-gate`) last ran on signoff-4's
  final netlist (10 cycles, 9,390 bins, events equal to the RTL), not on
  signoff-7's.
- The region shares of `flow/macro_place.tcl` (28.5%, 44% and 27.6% of the
  core width) come from the specification's floorplan table; they were not
  derived again from the frozen netlist's unit areas, which its flat names do
  not give.
- Unit-enable terms that no bench run catches without the RTL assertions, and
  the three mutant survivors of the default draw (two in the proposal
  sequencer, one in the sorter), are listed in `tb/README.rst` with the
  reason that no port behaviour tells them apart.
- Release 1.1 is not tagged.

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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | layout stages, each rerun when its inputs' content changes; `flow-eco` routes the whole design after a global route of its own (`FLOW_ECO_ROUTE=incremental` routes only the changed nets first) |
| `make flow-views` | hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, resolved SDC per mode, pin order; each read back (`views/README.rst`) |
| `make own-checks` | gated-flop and SLVT shares on the routed netlist of the hand-off views, and the four-state run after reset on the synthesized netlist |
| `make signoff` | from a clean checkout through GDS and views: the whole sign-off run (recorded in `runs/signoff.csv`), the own checks, power ratios, power report and scan shift on the final layout; about 7 hours on 15 cores and 48 GB (signoff-7); on signoff-12's machine, with 2.0 GHz cores, the stages up to the detailed route alone took 4.8 hours |
| `make scan-shift`, `make power-ratios`, `make power-report` | own checks and the hand-off power report of the layout, which signoff does not make |
| `make latency-gate`, `make latency-gate-bad` | bank-pin to east-port latency on the routed netlist, and its bad case (about 40 minutes each on three cores) |
| `make flow-worst-by-unit` | worst setup and hold slack of each unit (`scripts/worst_by_unit.tcl`) |
| `make power-tables` | power of the sign-off runs by place in the clock network, unit and clock gate, with each gate's enable duty (record power-1) |
| `make power-estimate ESTIMATE_STAGE=4_cts` | power estimate of a layout stage before routing: the bench runs simulated on its netlist, the timer's power on its global route (about 15 minutes) |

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
