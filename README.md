# Erigeron-ROI

Erigeron-ROI is the region-proposal and ROI-align block of an edge-AI camera
SoC's detection accelerator. It decodes the RPN head's anchors, keeps the top
64 by score, runs NMS to at most 32 proposals, orders them by pyramid level and
row, and pools each one to 7 x 7 bins of INT8 features from a refill stream,
one bin every 2 cycles per channel group. It is one flat block,
`erigeron_roi`, in ASAP7 at 1.0 GHz with ten SRAM macros.

![Routed erigeron_roi](doc/layout_routed_signoff7.png)

The picture is the final GDS of signoff-7 (release 1.1's layout, signed
off), M2 to M7 (M2 blue, M3 green, M4 yellow, M5 orange, M6 red, M7 violet),
written by `scripts/gds_picture.py`: the eight banks in the middle with the
read data crossing them on M5 and M6, proposal logic west, lerp slots east.
`doc/layout_routed.png` is the same view of release 1.0 (signoff-3), and
`doc/layout_routed_signoff4.png` of signoff-4.
`doc/layout.png` shows the placement of run place-4 by unit,
and `doc/ir_map.png` the static drop of run signoff-1.

**Release 1.0** (`doc/release.rst`, tag `v1.0`, commit e1d27e5). The RTL is
frozen at commit 5471e3c. Its layout (cts-5, grt-5, route-3, eco-3) went
through the recorded `make signoff` run signoff-3 (row in `runs/signoff.csv`)
with **SIGNOFF PASS**: every check passes, among them setup (+9.9 ps), hold
(+2.9 ps), port skew (31.0 ps) and clock slew (39.8 ps). The project's own
partial-load power target is missed (46.5% against 45%, best 46.3% in
signoff-2) after three attempts and stands as a listed miss. All figures below
come from signoff-3 unless another run is named.

**Release 1.1, on `main`** (signed off by run signoff-7, below; not tagged). The
clock distribution now stops with its units: a unit gate at the root of each
of 21 units, a gate for each macro clock pin, and balancing chains only below
gates, except where a register on an always-running net needs one for setup
or port skew (specification, sections 7.1 and 7.2; record power-1 gives the
measurement that led to it). The unit enables are RTL changes whose
assertions, with the operand-isolation assertions (section 7.3), run in every
bench run; bench, coverage and mutants pass on it. The clock and global-route
stages estimate wires with layer parasitics fitted to extraction (record
`wire_rc`), and scan chains are re-stitched latest clock first.

This layout was built whole for the first time by `make signoff` from a clean
clone of commit 5426545 (run signoff-4, records `route_4.rst` and
`signoff_4.rst`). It stopped in the ECO stage after 3 h 16 min, and was
resumed in the same build folder at commit 196c888 once the stage was
mended, so it is not an uninterrupted run. On its final database partial-load
power is 40.6% and idle 4.1% of full load (limits 45% and 15%), and
24 sign-off checks pass, among them hold, DRC, LVS, IR drop, equivalence and
gate-level simulation. Its verdict is **SIGNOFF FAIL**, on four checks:

- `slack`: setup -3.9 ps at SS on 2 ends in the proposal sequencer, left by
  the ECO's second route. The ECO stage now swaps data-path cells to their
  SLVT twins on the routed wires; on signoff-4's database that gives
  +2.3 ps, but no `make signoff` has run with it yet.
- `clocks`: port-register skew 67.7 ps at SS (limit 50 ps) on 9 of 605 port
  registers, the worst `u_proposal_seq.proposal_box[39]`, where the flow's
  own measure gave 14.3 ps over the registers it counts as port registers;
  and clock slew 69.1 ps at TT (limit 60 ps) on 9 clock pins.
- `electrical`: max slew up to 447 ps against 320 ps on 50 data pins, at scan
  inputs and at the outputs of SDFHx1 scan flops, which the ECO stage does not
  repair.
- `rebuilt`: the committed views are still release 1.0's.

**Repairs since signoff-4** (record `runs/repair_1.rst`). Three RTL defects
were found after signoff-4 and repaired, each after a bench test or RTL
assertion that failed on the RTL as it stood: the refill intake took a
refill frame start before its list was loaded, so a core reset could lose a
whole frame; a core reset during a commit's copy handshake brought a late
second copy that held COMMIT_PENDING through the next frame and cleared
FRAME_COUNT; and a core reset could change the held status word while the
ring node captured it. Bench, coverage and mutants pass on the repaired RTL,
and the locked workload, throughput, partial and idle runs give the same
figures as before. The cell-mix check now reads the routed netlist of the
hand-off views. The release 1.1 clock distribution was reviewed from the
requirements and the specification's clock sections alone (design review,
rows C1 to C4), and the flow now counts the scan ports in its port-skew
measure and starts each scan chain on its flop nearest the mean clock
arrival (finding C4, the cause of signoff-4's port-skew miss). The layout of the repaired RTL (commit 7a980d4) was routed clean by run
signoff-5 (record `runs/signoff_5.rst`), whose ECO stopped on GRT-0703. Run
signoff-6 (record `runs/signoff_6.rst`) took that routed database through the
ECO of commit 2f3c215 (164 hold buffers, 16 resized cells, whole design
routed again clean; extracted setup +0.9 ps, hold +6.4 ps, port skew
40.1 ps), the final stage, the views and the sign-off run, in the same build
folder with the clock-stage files of 7a980d4. Its verdict is **SIGNOFF
FAIL** on two checks: `clocks` (clock slew 72.2 ps at TT against 60 on 10 of
11,729 register clock pins, the worst
`u_lerp_slot_1.g_lane[3].top_base[6]`) and `rebuilt` (the committed views
are release 1.0's; they are committed only from a layout that passes).
Slack, hold, port skew, electrical, DRC, LVS, IR, equivalence, gate-level
simulation, crossings, bench, coverage and mutants pass in it, and its
power ratios are 40.3% at partial load and 4.7% idle (`make power-ratios`). The leaf
buffers of commit 80157a0, which the clock stage of this layout does not
have, are the mend for the slew miss (trial cts-9: no register clock pin over
60 ps at SS on its global route); chains that also end on their flop nearest
the mean (8366beb) are not in it either. The signoff-4 figures in the table
below are of the RTL before the repairs.

**signoff-7: release 1.1's layout signed off** (record
`runs/signoff_7.rst`; flow and RTL of commit b046967, ECO route of the
changed nets only, which is the stage's default from commit 4a57e7a on;
views and `runs/signoff.csv` of this run committed with the record). The
whole layout was built again from an empty build folder, the first with the
leaf buffers (80157a0) and chain ends (8366beb) in its clock stage. It routed
clean, its ECO (78 hold buffers, 15 resized cells, 16 SLVT swaps on the
routed wires) routed only the 500 changed nets and ended clean, and the
recorded sign-off run ended in **SIGNOFF PASS**: all 29 checks pass, among
them setup (+5.1 ps at SS), hold (+6.4 ps at FF, both modes), clock slew
(40.8 ps at TT; signoff-6: 72.2 ps), port skew (22.6 ps at SS), IR drop
(0.80%), DRC, LVS, equivalence, gate-level simulation, bench, coverage,
mutants and rebuilt. It is not an uninterrupted `make signoff`: the ECO stage
was stopped once and started again with the incremental route, and the own
checks were run by make after the run, on the same files (record, section 5).

**Release 1.2, on `main`** (record `runs/repair_2.rst`). Two defects of
release 1.1's RTL were repaired, each after a bench test that failed on it:
a refill frame start taken inside a map before its list was loaded was lost
to a core reset (the interface description stated it as an exception, now
gone), and the copy-handshake assertions `copy_once` and `copy_answers`
failed at the first copy after a random power-up, because their bookkeeping
had no reset. The refill intake now keeps its buffer at a core reset and
drops only a frame start already paired with a list; a ring reset seen on
`clk` during a core reset empties it, as at power-up (new synchronizer
`u_cfg_regs.u_sync_ring_reset`). Bench, coverage and mutants pass on this
RTL. Its layout, run signoff-8 (`make signoff` in a clean clone of commit
efcd400, whose RTL and flow equal `main`'s; record `runs/signoff_8.rst`),
routed clean (global route without overflow, setup +0.4 ps and hold
+12.0 ps on its estimate; detailed route 11,050 s, no marker left). Its ECO
stage read setup -69.0 ps on 116 ends and hold -49.7 ps on the extracted
route: one clock net without a clock rule, 209 um long, leaves the proposal
sequencer's unit gate with 295 ps of slew at SS, so its 1,308 registers
arrive up to 100 ps after their estimate. The stage then stopped with
GRT-0703 in its delay-chain trim (flow port-skew measure 47.4 ps against
its bound of 45). The stage now buffers a clock net whose sinks read over
200 ps of slew before its repairs (commits 395ebc2, f6e0775 and 34f58ea,
which leaves SRAM clock pins out); at its third start the route of that
step's nets left 86 markers and stopped the stage, so the split
has not been measured, so the ECO, final stage, views and sign-off run of
this layout have no figures. Until that layout
passes, the signed-off layout and the committed views are release 1.1's
(signoff-7).

## Targets

Each figure names the run or check that made it. The release 1.0 columns are
of the frozen RTL (5471e3c); the last column is the layout of release 1.1's
RTL, run signoff-7 (commit b046967), signed off and not yet tagged. `main`
now holds release 1.2's RTL, whose layout (signoff-8) has no figures of its
own in this table yet. Records are in `runs/`.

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
  (`doc/`). RTL freeze at commit 5471e3c.
- Repair 2 (`runs/repair_2.rst`): a refill frame start taken inside a map
  before its list is loaded now survives a core reset, and the copy-handshake
  assertions hold from a random power-up; the bench checks both (frames run,
  and the conflicts and edges runs from random power-up values, with RTL
  assertions checked from the release of the resets).
- Bit-exact reference model (`model/`) and a self-checking bench of twelve
  runs (`tb/`), with checks of the first cycle after each reset and of a ring
  reset while frames are pooled; CI runs lock, design, bench, coverage and
  mutants.
- Timing: setup and hold in both modes at every corner, port skew and clock
  slew pass in signoff-3. Hold is closed by the ECO stage, which repairs on
  the extracted routed database with a 10 ps margin and then routes the whole
  design again (eco-3: 1,217 cells, clean route, hold +2.9 ps); routing only
  the changed nets had not converged (eco-1, eco-2). The balancing chains now
  end in the BUFx4 that drives their loads (cts-5), which closed the clock
  slew miss of signoff-2.
- Clock structure balanced on global-route parasitics, with delay behind the
  unit gates where the enable allows and scan chains re-stitched by clock
  leaf (cts-4, cts-5). The extracted clock is 12% faster than its global-route
  estimate for both clocks, so the balance holds in proportion.
- Release 1.0: the recorded `make signoff` run signoff-3 (`doc/release.rst`),
  with the hand-off views from its final database (`make flow-views`:
  abstract LEF, Liberty at SS, TT and FF, resolved SDC for `func` and `shift`,
  pin order, netlist, SPEF and GDS, each read back), committed in `views/` and
  compared with the build by sign-off's `rebuilt` check.
- Power report (`build/checks/power_report.rst`, written by `make signoff`):
  the three workloads by group, both ratios, cell mix, IR and slack, and the
  operand-isolation registers, which toggle 0 times in the idle run.
- Latency on the routed netlist (`make latency-gate`), with its bad case.

Open:

- Partial-load power: release 1.0 missed it (46.5% against 45%, signoff-3;
  47.6% signoff-1, 46.3% signoff-2, and BUFx4 sink buffers in the cts-5
  trial, not routed). Release 1.1's unit-gate clock distribution meets it on
  the signed-off layout signoff-7: 40.5% at partial load (6.356 of 15.714 mW)
  and 4.9% idle (`make power-ratios`), so the pending row is dropped; the
  release 1.0 figures stay as they were.
- Release 1.1's layout passes sign-off (signoff-7) but is not tagged, and
  signoff-7 is not one uninterrupted `make signoff` (record, sections 3 and
  5). Clock-gate pins, which sign-off's clock slew does not judge, still read
  up to 135 ps at SS at the lerp-slot lane gates on the global route. The
  flow's own reading of the shift-mode SDC of the views at FF (OpenSTA, in
  the views stage) gives hold -2.1 ps on 3 paths from input ports
  (`fill_tvalid` to `u_fill_intake.seen`, and two in `u_rpn_intake`), where
  sign-off's `slack` reads +6.4 ps in shift mode. It is the choice of the
  port budgets' reference register, not the mix of corners in one session: a
  one-corner OpenROAD session at FF on signoff-7's final database reads the
  same -2.1 ps against `u_cfg_regs.refresh_request` (early clock arrival
  252.3 ps, clock mean 268.1 ps), and +13.2 ps on the same path with the
  register that sign-off's run chose, `u_proposal_seq.g_entry[2].floor_row[1]`
  (`runs/signoff_8.rst`, section 5). Why sign-off's session chooses another
  register was not traced.
  Extracted hold reads up to 28 ps worse than the global-route
  estimate where clock gates sit far from their driver (lerp slot 1 lane 3
  gates 85 to 89 um away; `runs/signoff_6.rst`); leaf buffers on gate pins
  were tried and not adopted, since they stacked at every gate level.
- Operand isolation: release 1.0 shows it by structure and by toggle counts
  of the power runs; `main` adds assertions in the RTL (specification,
  section 7.3), each seen to fail on a copy with its gate held open.
- The gate-level latency run starts every flop and memory from a known state
  (unknowns that reconverge in the sample generator reach the bank enables in
  simulation otherwise) and covers the `latency` and `throughput` bench runs.
  It ran on the signoff-2 netlist for release 1.0, and on signoff-4's final
  netlist for release 1.1 (10 cycles, 9,390 bins, events equal to the RTL).
- The hand-off SDC holds one reference register per mode, while sign-off picks
  one per corner; the read-back compares them on the writing session only
  (`views/README.rst`).
- The region shares of `flow/macro_place.tcl` (28.5%, 44% and 27.6% of the
  core width) come from the specification's floorplan table and are given in
  um for the frozen core there; they were not derived again from the frozen
  netlist's unit areas, which its flat names do not give.
- No uninterrupted `make signoff` from a clean checkout has ended within the
  5 hours that it must fit in. signoff-8 reached its detailed route after
  9,842 s (clock stage 6,595 s, of which 5,680 s hold repair; global route
  1,998 s), and the detailed route took 11,050 s more; `runs/signoff_8.rst` counts where the clock stage's hold buffers
  go. signoff-7 took 24,065 s (6 h 41 min) from an
  empty build folder to the end of its sign-off run: clock stage 4,657 s
  (mostly hold repair), detailed route 10,436 s, ECO 2,740 s with the
  incremental route (a whole-design route takes about as long as the route
  stage), final 393 s, views 1,008 s, sign-off run 2,782 s. signoff-4
  started from a clean clone and stopped in the ECO after 3 h 16 min; its
  layout steps alone took 18,164 s (5 h 3 min) against the 5 hours that the
  run must fit in: clock stage 3,611 s (mostly hold repair), detailed route
  6,142 s and the ECO's whole-design route 5,853 s.
- The ECO now routes only the nets it changed, and the whole design only if
  that does not end clean (`FLOW_ECO_ROUTE=incremental`, the default; `full`
  routes the whole design at once). It ended clean at its first start once,
  in signoff-7 (500 nets, 2,740 s for the stage); on release 1.0's route it
  had not (record eco-4: restarts on DRT-1231, 212 markers left when
  stopped), so one clean run is all the evidence for it.
- Unit-enable terms that no bench run catches without the RTL assertions, and
  the three mutant survivors of the default draw (two in the proposal
  sequencer, one in the sorter), are listed in `tb/README.rst` with the
  reason that no port behaviour tells them apart.
- The layout of release 1.2's RTL is not signed off yet (run signoff-8,
  above: routed clean, stopped in its ECO with setup -69.0 ps and hold
  -49.7 ps on the extracted route); the signed-off layout and the committed views are release 1.1's, of
  the RTL before repair 2. The pending row `release_1_1` stands for it.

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
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | layout stages, each rerun when its inputs' content changes; `flow-eco` routes only the changed nets, and the whole design if that does not end clean (`FLOW_ECO_ROUTE=full` routes the whole design at once) |
| `make flow-views` | hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, resolved SDC per mode, pin order; each read back (`views/README.rst`) |
| `make own-checks` | gated-flop and SLVT shares on the routed netlist of the hand-off views, and the four-state run after reset on the synthesized netlist |
| `make signoff` | from a clean checkout through GDS and views: the whole sign-off run (recorded in `runs/signoff.csv`), the own checks, power ratios, power report and scan shift on the final layout; its steps took about 5 hours on 15 cores and 48 GB (signoff-3) |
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
