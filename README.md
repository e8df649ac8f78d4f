# mimo_dec

`mimo_dec` is the MIMO decoder of an imaging radar processor: it buffers one range bin of four cascaded transceivers' Doppler output in a ping-pong cube buffer of eight 256x256 SRAMs, finds each transceiver's code offset once a frame, and decodes the 16-chirp Walsh-Hadamard code into one 512-bit vector of 16 TX samples per RX and Doppler bin. It is built flat on ASAP7 at SS (0.63 V, 100 C) in two speed grades with one RTL, one flow, the same pins and the same frozen outline: grade 1g0 at 1.0 GHz and grade 1g1 at 1.1 GHz, about 50,000 cells planned. Release 1.4 adds a derivative with ECO 1's function in a compact outline of 44,945 um2 at grade 1g0 (section Release 1.4). Release 1.5 times the block flat in a parent against its models and changes no layout (section Release 1.5); since then the interface page states its rules more fully and two checks were tightened (section After release 1.5). The specification, interface, integration notes, hand-off views note, model vectors page and review table are in [doc/](doc/).

## After release 1.5

The commits after release 1.5 change documents and checks, and no RTL, constraint or layout.

- The interface page now says when a `tlast` beat is checked (when the join takes it from the four port buffers, two `clk` edges after its transfer at the earliest) and what the 8 drained beats count from (that edge; 9 from the transfer of a beat taken at once), that only the ports wrong on the first erroneous joined beat are flagged, that a frame start also waits for range bin 0 to be complete in the cube buffer, that each port has a four-beat buffer and runs at most four beats ahead of the slowest, what `m_axis_tuser` shows while `m_axis_tvalid` is low (the current frame's offsets one cycle late, 0 after a core reset), that CONTROL, FRAME_LAST and OFFSETS are copied together, that a later STATUS or FRAME_OFFSETS read is never older than an earlier one between ring resets, and that in a `tlast` error stop every `s{t}_axis_tready` is 1 from the `clk` edge after the check on (it is a register loaded from the stop flag, so a port whose buffer was full refuses beats for one more cycle), and from how many beats held in a port an ingress `tready` may be 0 in normal operation. The integration notes, the specification's Frame start and the model vectors page agree with it.
- The testbench's drain limit after a `tlast` error is 9 egress beats from the edge at which the last of the four ports transferred the erroneous beat, as the interface gives for a beat taken at once; it was 16 from the erroneous port's own transfer. The tlast run drains 9 beats in three segments and 0 in the fourth, and `make bench-drain-probe` fails it with a limit of 8 (r86).
- A check bound into the configuration and status crossing (`tests/cdc_hold/cdc_hold_check.sv`) fails when a hold word changes within one period of the loading clock before an edge that loads it, the rule of the specification's section Clocks, resets and modes. `make cdc-hold` runs it in a bench of the crossing alone under random short core and ring resets (12,000 status loads at each grade's core period; least 20.004 ns before a status load against 10 ns, 1.819 ns before a configuration load against 0.909 ns) and in the testbench's eleven runs at both periods. `make cdc-hold-probe` shows it catching seed 4's mutants 17 and 103 and a planted configuration-side fault; `make cdc-hold-survivors` shows that the three status-crossing survivors left keep the rule (r87). Record: [runs/r86_drain_and_crossing_hold.rst](runs/r86_drain_and_crossing_hold.rst).
- `make mutant-proofs` lists the nine survivors that have no test: six are proved and three, in the status crossing, fail with traces as before (r88).

**Status: all five configurations passed their whole sign-off again with this bench, at 7bedbe7.** `make signoff-level SIGNOFF_ARGS='--record -j 6'` on the 1g0 base and ECO 1, the 1g1 base and ECO 1 and the derivative (r89 to r93) rebuilt each layout on this machine with the final DEF of its release (md5s of r29 to r32 and r51), gave SIGNOFF PASS with 29 or 30 checks and FLAT TIMING PASS, rebuilt the views with the same files (the views note names 7bedbe7 as the commit of its generation), and moved no recorded figure. Sign-off's mutants item still catches 30 of 30 with the search clock gate check and 29 of 30 with the main bench alone. The `--release` bars were not run again. Open: the row `review-D6` and the row `mutant-survivors`, now three status-crossing survivors and the squarer survivor's partial proof, and the three rows named below; neither the search clock gate check nor the hold word check counts at a release. Excerpts: `runs/r89_signoff_excerpt.txt` to `runs/r93_signoff_excerpt.txt`. The target tables of sections Release 1.4 and Release 1.3 hold for these runs at 7bedbe7 as they stand for r51 and r29 to r32: each run's figures equal the recorded ones (runs/signoff.csv kept its rows; for the derivative, r93 reads +34.2 ps setup, +7.8 ps hold, 0.280 ns latency, 0.040 ns skew and 26.26 mW), with branches at 99.5% and mutants at 96.7% by the main bench alone as in r72 to r76. The layout pictures in doc/ are unchanged, since every final DEF is. Besides `review-D6` and `mutant-survivors`, signoff/pending now holds three rows of the project's own: `drain-waiting-beat` (the drain bound for a beat that waits is checked by no run), `cdc-hold-signoff` (a 'tool:' row: sign-off's mutants item cannot carry the hold word check, and `make cdc-hold-probe` stands in) and `ci-time` (CI over the 20 minutes aimed at). CI from a clean clone of 704f110 with an empty HOME and no FLOW_HOME passed in 2197 s beside the sign-off run r92 (r94), from a clean clone of e099297, alone on the machine, in 1853 s (r95), from a clean clone of b8286a1, with the new rows in signoff/pending, alone in 1702 s (r96), from a clean clone of fc60346, after a change to documents only, alone in 2145 s (r97), and from a clean clone of beb04c8, after another change to documents only, alone in 1931 s (r98), over the 20 minutes aimed at and above the 1090 s of f239653 in an earlier session. By the files' times in that clone, the drain probe and the hold word check with its probe took under a minute of it, `make test` about 5 minutes and ECO 1's steps about 10; the growth against the earlier run was not traced.

## Release 1.5

Release 1.5 changes no layout. It times the block flat in a parent against its Liberty models on the three current layouts, gives the surviving mutant a test, draws four more mutant seeds, and closes the findings of the release 1.4 review (E1 to E6 in the review table). Every layout keeps its final DEF: the md5s of r29 to r32 for release 1.3 and of r51 for the derivative.

**Status: release 1.5 is signed off on all five configurations, with three items open.** Each configuration passed its whole sign-off with `--record` on its unchanged DEF (r72 to r76) and its release bar with `--release` (r77 to r81), and `make signoff OUTLINE=compact`, `make signoff` and `make signoff GRADE=1g1` from one clean clone of 685c2ba with an empty HOME passed with the DEF md5s above and `make flat-timing` passing inside each (r82 to r84). The block timed flat in a parent reads every model within the 2 ps bound and hold of at least +7.22 ps everywhere (r58 to r60). Open, and listed under Known weaknesses: review finding E3 with D6 (73.5% of the derivative's DRC windows drawn in 30 draws, against 95%; the row `review-D6` in signoff/pending), five survivors of mutant seeds 1 to 4 in the status crossing with neither a test nor a proof (three since r87, section After release 1.5), with the squarer survivor's proof covering its sum alone (the row `mutant-survivors` in signoff/pending), and the search clock gate check, which the release bar does not count. The figures come from the runs named in each table, at 685c2ba unless another commit is named; the commits from 685c2ba to 4a212f8 change no layout, bench or sign-off configuration; they add the survivor proofs, the DRC draws' union, the open row's new figure, run records and documents. Later commits change the bench (section After release 1.5).

### The block in a parent, flat and from its models

`make flat-timing` (with GRADE, ECO and OUTLINE as elsewhere) generates a timing parent from the block's port list: the block among one neighbour register per port bit (the Doppler engine on the ingress, the angle engine on the egress, the ring's neighbours on `ring_clk`, a scan source and sink for each chain), whose side of each path takes exactly the budget that the specification leaves outside the block (650 ps at the ingress, 400 ps at the egress, 4 ns on the ring, 0 ps early). The neighbours are clocked at the mean port-register arrival that the integration notes give. One script times the parent in func and shift, at SS and FF, each corner and model in a session of its own: flat, from the final netlist with its SPEF read under the instance, and from the four Liberty models. It fails on a model that reads more than 2 ps above flat timing (the bound's derivation is in the views note, section Models against flat timing), on flat hold below 0 ps anywhere in the parent, and on a missing session, port, path or report line. `make signoff` runs it after sign-off, and `make flat-timing-probe` shows it failing on a planted optimistic arc and a planted hold shortfall (r61). The record is [runs/r58_flat_timing.rst](runs/r58_flat_timing.rst).

| Figure (ps) | Derivative (r58, layout of r51) | 1g0 ECO 1 (r59, layout of r31) | 1g1 ECO 1 (r60, layout of r32) |
|---|---|---|---|
| Setup, worst in the parent, flat, SS | +20.77 | +35.32 | +16.34 |
| Hold, worst in the parent, flat, FF | +7.22 | +7.31 | +9.01 |
| Hold register to register inside the block, flat FF, against the block alone (sign-off) | +7.22 against +7.77 | +7.31 against +6.88 | +9.01 against +8.04 |
| Ingress hold, worst port, flat FF | +56.71 | +57.15 | +28.41 (+1.51 alone, `s2_axis_tdata[65]`) |
| Model against flat, most optimistic, any port, check and corner (bound 2) | +1.09 | +0.46 | +1.37 |
| Model against flat, most pessimistic | -1.01 | -0.65 | -0.92 |
| Verdict | FLAT TIMING PASS | FLAT TIMING PASS | FLAT TIMING PASS |

These ran at ac96795 (r58 to r60, about a minute each) and again inside every `make signoff-level` of this release (table below). Flat timing inside the block did not take the 4 to 6 ps off hold that the sign-off command's notes on closing report at a top: the parent clocks the block at its own pins, so each path inside keeps its own clock tree and common-path credit. The 1g1 ingress, at +0.9 and +1.5 ps in the block alone, holds +28.41 ps flat, because the block alone launches it at a register's early clock arrival while the parent launches at the mean. The comparison found one fault in the models, fixed at its cause: the functional models credited the ring clock tree to chain 0's entry, since the model writer drops the exception that bounds `scan_in[0]`, which read 257 ps (SS) and 152 ps (FF) optimistic on the derivative; the functional models now take that setup from the second model, as the reset pins' setup already was, and the views of all three layouts were rebuilt (ee8d68c). The integration notes (section Flat timing in a parent) give what stays with the parent, among it that the notes' insertion delays assume the `BUFx2` driver that the block's constraints set on each clock pin.

### Mutants and the search clock gate

The survivor of sign-off's mutants (the search's clock gate held open, `u_gate_search.enable` stuck at 1) now has a test: a check bound into the gate's cell, found by its instance name `u_gate_search.u_icg` in the RTL and in every netlist, holds the gated clock stopped while a range bin decodes and between range bins, and running through each search (r64). It runs as an extra bench in all five sign-off configurations, where the mutants item catches the survivor, and on the RTL and every synthesized and final netlist through `make search-gate`; `make search-gate-probe` ties the gate's enable high in copies of the RTL and of a netlist, where every run fails. Sign-off's gate-level runs flatten each netlist without instance names and cannot carry the check, and the extra bench does not count at a release. Seeds 1 to 4 (r62, r63; record [runs/r62_mutant_seeds.rst](runs/r62_mutant_seeds.rst)) drew the same mutants on grade 1g0's base and on the derivative:

| Seed | Caught, all / control, bench of e1e3b96 (r62) | Caught, all / control, release bench (r63, at 3c438ab) | Survivors after r63 |
|---|---|---|---|
| 0 | 29 / 20 (r51) | 30 / 20, 29 / 20 by the main bench alone | 0 (1 with the main bench alone, the gate held open) |
| 1 | 27 / 18 | 29 / 19 | 2: 104 proved equal; 19 proved to add 2^12 to one squarer, its effect on the offsets argued |
| 2 | 27 / 19 | 28 / 19 | 3: 7 and 95 proved equal; 19 open |
| 3 | 26 / 18 | 29 / 18 | 3: 94 and 99 proved equal; 16 open |
| 4 | 25 / 19, under the bar of 26 | 28 / 19 | 3: 18 open; 17 and 103 caught by `make cdc-hold-probe` (r87), outside sign-off |

Of the 21 survivors of seeds 1 to 4 with the old bench, ten are caught by new tests (r63). Of the other eleven, five are proved equal to the design in module miters with an open property checker, since the project's equivalence checker pairs registers and cannot follow these; one is proved to add exactly 2^12 to every result of one squarer, and that this leaves the offsets found unchanged is argued; five in the status crossing had neither (r71, [runs/r71_survivor_proofs.rst](runs/r71_survivor_proofs.rst)). Two of those five, seed 4's numbers 17 and 103, let a status hold word change within a ring period of a load, and the crossing's hold word check catches them (r87); it runs on the RTL through `make cdc-hold-probe`, and not in sign-off, whose mutants item builds the benches on a flat netlist without the crossing's module. The other three (seed 2 number 19, seed 4 number 18, which make one change, and seed 3 number 16) change only when a status value reaches the ring, a latency that the specification bounds only from above, so no check separates them; `make mutant-proofs` fails while they stay open. Coverage stays at 100% of lines, and branches rise to 196 of 197 on the base and 198 of 199 on the derivative (99.5%); the branch not hit is the scan arm of the reset synchronizer, since sign-off holds `scan_mode` at 0 in every functional run (r65).

### Findings of the release 1.4 review

- E1: the derivative's rtl item counts its 56 spare flops as 49 registers, because in five clusters two or three spare flops share a tie net and clock leaf and are equal registers with scan off; the design's flops, clock gates and lockup latch are the same by name in both releases (r66, [runs/r66_register_count.rst](runs/r66_register_count.rst)).
- E2: the open row of D6 in signoff/pending has the key `review-D6`.
- E3: the derivative's DRC draws continued to 30 seeds, which drew 335 of its 456 windows (73.5%) with no marker outside the stock rules; 95% was not reached, and the open row `review-D6` keeps the figure (r69, [runs/r69_drc_draws.rst](runs/r69_drc_draws.rst)). Seeds 24 to 29 read the final GDS as merged again by this release's `--record` run, equal to the first apart from its dates, so the union over both files is counted by `runs/drc_draws_union.py`.
- E4: the views write the hand-off GDS with fixed dates, so two builds give one md5, given in the views note; the final GDS and DEF are untouched (r70, [runs/r70_gds_date.rst](runs/r70_gds_date.rst)).
- E5: `runs/power_groups.py` serves layouts with spares; the spare flops take 136.38 uW on r51's layout, 59.36 uW at their clock pins and 77.01 uW as their share of the tree (r67, [runs/r67_spare_power.rst](runs/r67_spare_power.rst)).
- E6: the layout's timer reads less hold than sign-off where the launch branch crosses more upper-tree wire, an effect of its extraction as in r48; over the endpoints under 20 ps it still reads a median +0.41 ps more. The derivative's 4.95 ps allowance costs 101 hold buffers (7.68 um2) and buys 1.28 ps of sign-off's register-to-register hold (r68, [runs/r68_hold_allowance.rst](runs/r68_hold_allowance.rst)).

### Sign-off of release 1.5

Every configuration was signed off again on its unchanged DEF with the release's bench. The `--record` runs went through `make signoff-level ... SIGNOFF_ARGS='--record -j 6'`, which also runs the project's checks, the views and `make flat-timing`; no recorded figure moved, so runs/signoff.csv kept its rows. The `--release` runs are `signoff run CONFIG --release -j 4`. The clean clones ran `make signoff OUTLINE=compact`, `make signoff` and `make signoff GRADE=1g1` one after the other in one clone of 685c2ba with an empty HOME, each with `make flat-timing` inside it. The commits after 685c2ba add the survivor proofs (`make mutant-proofs`, which no sign-off target runs), the DRC draws' union script, run records and documents.

| Configuration (final DEF md5) | `--record` | `--release` | `make signoff` from a clean clone |
|---|---|---|---|
| 1g0 base, `signoff/mimo_dec.toml` (a94a726a...) | r72 at 685c2ba: PASS, 29 checks; FLAT TIMING PASS | r78 at 87a8638: PASS, 30 checks | r83: PASS, 29 checks; FLAT TIMING PASS; same DEF; 3851 s for both 1g0 configurations |
| 1g0 ECO 1, `signoff/mimo_dec_eco.toml` (c0153ea3...) | r76 at 965481f: PASS, 30 checks; FLAT TIMING PASS | r79 at e854220: PASS, 31 checks | r83: PASS, 30 checks; FLAT TIMING PASS; same DEF |
| 1g1 base, `signoff/mimo_dec_1g1.toml` (8036a319...) | r73 at 685c2ba: PASS, 29 checks; FLAT TIMING PASS | r80 at 7c96556: PASS, 30 checks | r84: PASS, 29 checks; FLAT TIMING PASS; same DEF; 4052 s for both 1g1 configurations |
| 1g1 ECO 1, `signoff/mimo_dec_1g1_eco.toml` (23eb677a...) | r75 at 685c2ba: PASS, 30 checks; FLAT TIMING PASS | r81 at 630fb96: PASS, 31 checks | r84: PASS, 30 checks; FLAT TIMING PASS; same DEF |
| derivative, `signoff/mimo_dec_compact.toml` (db2de903...) | r74 at 685c2ba: PASS, 29 checks; FLAT TIMING PASS | r77 at 2af5398: PASS, 30 checks, record 19 of 19 | r82: PASS, 29 checks (lock not applicable outside the project tree); FLAT TIMING PASS; same DEF; 1696 s |

The first `--record` run of the 1g0 ECO layout was killed by the machine's out-of-memory killer during sign-off, while three sign-off runs shared the machine; r76 is the same make run again. Two `--release` runs started beside two others were stopped the same way within four minutes and were run again with at most one other run beside them (r80, r81). The clean-clone runs' lock item is not applicable, since a clone has no locked copy beside it. The target table of section Release 1.4 holds for the derivative's r74 at 685c2ba as it stands for r51, since no recorded figure moved, except two bench figures: branches are covered 99.5% (was 99.0%), and mutants are caught 100% with the search clock gate check's extra bench, 96.7% (100% in control) by the main bench alone, which is what the release bar counts. The other layouts' figures in section Release 1.3 and 1.2 figures hold in the same way for r72, r73, r75 and r76, with branches at 99.5%. Flat timing in the base layouts' parents, from the same runs: setup +35.75 and +16.98 ps at SS, hold +7.71 and +9.01 ps at FF, at 1g0 and 1g1. Excerpts are in runs/ (`r72_signoff_excerpt.txt` to `r84_signoff_excerpt.txt`).

CI ([.ci/run](.ci/run)) now runs the search clock gate check on the RTL after the bench items and on each placed netlist after its scan shift, with its probe. From a clean clone of 7ea8567 with an empty HOME and no FLOW_HOME it passed in 1320 s (22 min), while two sign-off runs shared the machine, so over the 20 minutes aimed at. From a clean clone of d35888c, the release's record commit, with an empty HOME and no FLOW_HOME, it passed in 1118 s (18 min 38 s) with no other run on the machine (r85), and from a clean clone of f239653, with the row `mutant-survivors` in signoff/pending, in 1090 s; the later commit changes only the README.

## Release 1.4

Release 1.4 is a derivative of the block: the same function with ECO 1 built in (symmetric saturation), laid out again from synthesis in a compact outline at grade 1g0 (1.0 GHz), with spare flops in its spare plan and a hold margin left for integration. Its die is 236.79 x 189.81 um, 44,945 um2, 71% of release 1.3's 63,463 um2, at 64.7% starting utilization (specification, section Compact outline). The RTL is the frozen RTL with ECO 1's RTL patch applied to a copy, the bench and cases are the locked ones with ECO 1's patches, and every port, clock and mode is release 1.3's. Release 1.3's four layouts stay as they were and still rebuild with the DEF md5 of r29 to r32 (r54).

**Status: release 1.4's derivative is signed off.** It passed its whole sign-off with `--record` (r51, 29 checks) and the release bar with `--release` (r52, 30 checks, record 19 of 19), with every limit of grade 1g0, release 1.3's three goals and its frozen outline. `make hold-check` holds its register-to-register FF hold at +7.77 ps against the 6 ps margin. Release 1.3's four layouts rebuilt at 3277521 with the DEF md5 of r29 to r32 (r54). The commits after 3277521 add documents, run records, CI's result, tools/README.rst and the `make drc-draws` target, none of which a layout stage reads. `make signoff OUTLINE=compact` from a clean clone of f030817 with an empty HOME rebuilt the same DEF (md5 db2de903ed57592813d59fc86d5c1956) and passed in one make, 17 min 19 s (r53). One item of the release stands open in signoff/pending, as a row of the project's own: review finding D6, whose further DRC draws covered 63.8% of the derivative's die and about 60% of release 1.3's ECO layouts against the 95% asked (r55 to r57, section Known weaknesses). The release bar r52 ran before that row was added; no sign-off check fails under it.

![The derivative of release 1.4 (run r51), drawn at 0.25 um a pixel by make pictures](doc/layout_compact.png)

![Release 1.3's 1g0 base (run r29) at the same scale](doc/layout_1g0_scale.png)

Each figure is sign-off's, from run r51 (`signoff run signoff/mimo_dec_compact.toml --record` through `make signoff OUTLINE=compact SIGNOFF_ARGS=--record`, at 6fe6313, final DEF md5 db2de903ed57592813d59fc86d5c1956) for the derivative, and from r31 (at 7a7487e) for release 1.3's 1g0 ECO 1 layout, which has the same function, except the rows marked as project checks.

| Target | Limit or goal | Derivative, release 1.4 (r51) | 1g0 ECO 1, release 1.3 (r31) |
|---|---|---|---|
| Verdict, `--record` | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| Verdict, `--release` | SIGNOFF PASS, record | PASS, 30 checks, record 19 of 19 (r52) | PASS, 31 checks (r33) |
| Die area, aspect | at most 45,000 um2, 1.2 to 1.6 (frozen: 44,940 to 44,950 um2, 1.24 to 1.26) | 44,945 um2, 1.248 (236.79 x 189.81 um) | 63,463 um2, 1.598 (318.492 x 199.260 um) |
| Utilization, start / placed (project floorplan check, sign-off) | about 65% at the goal | 64.73% / 67.4% | 45.61% / 47.7% |
| Setup slack, SS, 5% OCV | > 0 at 1.0 GHz | +34.2 ps | +44.0 ps |
| Hold slack at SS, TT and FF, both modes | >= 0 | +7.8 ps (FF) | +6.9 ps (FF) |
| FF hold, register to register, both modes (make hold-check on r51) | at least 6 ps | +7.77 ps | +6.88 ps (r45) |
| FF hold, worst port path (make hold-check) | parent's minimum input delay of 0 ps | +8.51 ps, `ring_in_data[11]` | +11.29 ps, `ring_in_data[1]` (r45) |
| `clock_latency_ns` | at most 0.330 | 0.280 | 0.312 |
| `clock_skew_ns` | at most 0.050 | 0.040 | 0.040 |
| Port register arrival against the mean | 50 ps | 12.2 ps | 9.5 ps |
| Clock slew | 60 ps | 31.4 ps | 32.5 ps |
| Logic and clock power, workload at TT | at most 27.5 mW | 26.26 mW | 26.89 mW |
| Power, workload at TT (SRAMs) | none set | 80.0 mW (53.7) | 80.7 mW (53.8) |
| Leakage at TT | none set | 1.050 mW | 1.050 mW |
| Static IR drop, VDD / VSS | 3% per rail | 2.17% / 2.31% | 1.44% / 1.35% |
| Range bin, search per frame | 512, 512 cycles | 512, 274 | 512, 274 |
| SRAM read to egress beat (project check) | 8 cycles | 6 | 6 |
| Placed cells (synthesized) | about 50,000 | 50,164 (38,421) | 50,186 (38,421) |
| SLVT share (project floorplan check) | at most 28% | 0 of 50,164 | 0 of 50,186 |
| Spares (project floorplan check) | the spare plan | 1,733 cells in 49 clusters with 56 flops, 3.45% of the cells, 180.0 um2 | 1,614 cells in 47 clusters, no flops |
| DRC, LVS | stock classes only | 0, pass | 0, pass |
| Coverage, lines and branches | 90% | 100%, 99.0% | 100%, 99.0% |
| Mutants caught (control) | 85% (70%) | 96.7% (100%) | 96.7% (100%) |
| Faults caught | every listed fault | 15 of 15 | 15 of 15 |
| Final netlist against the RTL (rtl item) | full proof | 8,477 of 8,477 registers | 8,428 of 8,428 |
| Layout's FF hold against sign-off's, 20 worst endpoints (make hold-check) | within 5 ps | within 1.66 ps, the layout reading less (r51) | 3.99 ps (r36) |

What the derivative changes:

- Outline and floorplan (specification, section Compact outline; record of runs r40 to r43). The macros keep release 1.3's arrangement, four columns in two rows with their pins facing the centre, but the pin channels beside the outer columns are 8 um instead of 18, since placement put no cell in them, and the central strip between the inner columns grows to 81.3 um. The egress and ingress pins span that strip at a pitch of 0.153 and 0.155 um, and the west pins stay in the row gap. The clock trunk has one buffer of its own, at the die centre. Every setting of each outline stands in one table of the flow scripts (flow/outline.tcl), and the floorplan check holds the derivative to its own figures. Two floorplans were tried on the same die in three trials (18 um channels with the old and the new ring allowance, then 8 um channels); the third met timing and was frozen (r43).
- Spare flops (specification, section Spare cells; record of runs r49 and r50). 56 SDFHx1 scan flops, one or more in each of the 49 clusters, stitched into the chains by location, on the root of their clock with no dont_touch, D tied low: 48 on `clk` and 8 on `ring_clk` in the ring corner, on chain 0 ahead of its lockup latch. Every band has at least four within 30 um of each cluster.
- Hold margin for integration. The layout repairs hold to 11 ps at FF, 6 ps for flat timing at the parent plus the 4.95 ps by which the layout's extraction was seen to read more slack than sign-off's (r48), and `make hold-check OUTLINE=compact` fails under 6 ps register to register on sign-off's own FF reports. The ring tree's allowance for extraction is measured on the compact trunk (10 ps, r41).

CI ([.ci/run](.ci/run)) now also runs the derivative's lock, design and bench items, its flow through placement with equivalence, early sign-off and the floorplan check, and the scan shift on its placed netlist. It passed from a clean clone of ec5683c with an empty HOME and no FLOW_HOME in 638 s (9e6d115: 675 s, beside other runs on the machine).

How to build it:

    make signoff OUTLINE=compact      # the derivative alone: synthesis to GDS in build/compact, the project's checks, views, sign-off
    make gds OUTLINE=compact          # its layout alone
    make hold-check OUTLINE=compact HOLD_CHECK_SIGNOFF=build/compact/signoff/full   # hold at FF, 6 ps register to register

Runs: r40 (release 1.3's four layouts rebuilt at 8b2d843), r41 to r43 (outline trials, [runs/r41_compact_outline.rst](runs/r41_compact_outline.rst)), r44 (first whole sign-off without spares), r45 to r48 (hold split on release 1.3, hold-check bound and its probe, the trace of the hold check's agreement: [runs/r45_hold_split.rst](runs/r45_hold_split.rst), [runs/r48_hold_trace.rst](runs/r48_hold_trace.rst)), r49 and r50 (spare plan with flops, [runs/r49_spare_plan.rst](runs/r49_spare_plan.rst)), r51 (`--record`), r52 (`--release`), r53 (`make signoff OUTLINE=compact` from a clean clone), r54 (release 1.3's four layouts rebuilt at 3277521, [runs/r54_release13_rebuild.txt](runs/r54_release13_rebuild.txt)), r55 to r57 (sign-off's DRC with further seeds on the derivative and release 1.3's ECO layouts, [runs/r55_drc_draws.rst](runs/r55_drc_draws.rst), [runs/r56_drc_draws.rst](runs/r56_drc_draws.rst)).

## Release 1.3 and 1.2 figures

![Routed base of grade 1g0, release 1.3, as written by the final stage (flow/image.tcl) for the layout of run r29 and scaled to 1280 pixels](doc/layout.png)

![Routed base of grade 1g1, release 1.3, for the layout of run r30](doc/layout_1g1.png)

![Grade 1g0 after ECO 1, release 1.3: changed nets yellow, spares in use red, free spares green (flow/eco_picture.py on the layout of run r31)](doc/layout_eco.png)

![Grade 1g1 after ECO 1, release 1.3 (run r32)](doc/layout_1g1_eco.png)

**Status: release 1.3, both grades: base and ECO 1 layouts, all four configurations signed off and through their release bars.** Release 1.3 puts spare cells into the base layers and makes ECO 1 (symmetric saturation, -32768 leaves as -32767) as a metal-only change on them. The base layouts passed their whole sign-off with `--record` at cc818da: r29 for grade 1g0 (`signoff/mimo_dec.toml`, DEF md5 a94a726a871a4a6e7e5a73fded8b7e9f) and r30 for grade 1g1 (`signoff/mimo_dec_1g1.toml`, DEF md5 8036a31965a7ea7d95765a9cad8d1a09). The ECO layouts passed with `--record` at 7a7487e: r31 (`signoff/mimo_dec_eco.toml`, DEF md5 c0153ea3be3dfef6df36b5af2a77d06c) and r32 (`signoff/mimo_dec_1g1_eco.toml`, DEF md5 23eb677a36d9d79693e33e7cb6a35f7d). The release bars (`--release`) passed on all four: r33 (1g0 ECO, at 037a3f7), r34 (1g0 base), r37 (1g1 base) and r38 (1g1 ECO), the last three at a09c819. `make signoff` from a clean clone of d998c55 with an empty HOME rebuilt the same four DEFs and passed both configurations of grade 1g0 (r35); at 1g1 (r39) it passed the base, and the ECO passed when `make signoff GRADE=1g1 ECO=eco1` ran again in the same clone, after the first ECO sign-off had failed only its faults item for lack of disk. `make hold-check` agrees with sign-off on all four layouts (r36). Release 1.2's figures stand beside release 1.3's in the table; release 1.2's own section follows below.

Each figure is sign-off's, from the run in the column's head (release 1.2: r21 and r22 at 2a71291; release 1.3: r29 and r30 at cc818da, r31 and r32 at 7a7487e), except the rows marked as project checks, which come from `make signoff-level` or `make hold-check` on the same layout.

| Target | Limit or goal | 1g0, 1.2 (r21) | 1g0 base, 1.3 (r29) | 1g0 ECO 1, 1.3 (r31) | 1g1, 1.2 (r22) | 1g1 base, 1.3 (r30) | 1g1 ECO 1, 1.3 (r32) |
|---|---|---|---|---|---|---|---|
| Verdict, `--record` | SIGNOFF PASS | PASS | PASS, 29 checks | PASS, 30 checks | PASS | PASS, 29 checks | PASS, 30 checks |
| Verdict, `--release` | SIGNOFF PASS, record | PASS (r23) | PASS, 30 checks (r34) | PASS, 31 checks (r33) | PASS (r24) | PASS, 30 checks (r37) | PASS, 31 checks (r38) |
| Setup slack, SS, 5% OCV | > 0 at 1.0 GHz (1g0), 1.1 GHz (1g1) | +47.3 ps | +44.0 ps | +44.0 ps | +8.4 ps | +19.8 ps | +19.9 ps |
| Hold slack at SS, TT and FF, both modes | >= 0 | +8.1 ps (FF) | +6.9 ps (FF) | +6.9 ps (FF) | +3.9 ps (FF) | +0.9 ps (FF) | +1.5 ps (FF) |
| `clock_latency_ns` | at most 0.330 | 0.314 | 0.312 | 0.312 | 0.295 | 0.293 | 0.293 |
| `clock_skew_ns` | at most 0.050 | 0.045 | 0.040 | 0.040 | 0.037 | 0.035 | 0.035 |
| Port register arrival against the mean | 50 ps (1g0), 45.5 ps (1g1) | 11.8 ps | 9.4 ps | 9.5 ps | 10.3 ps | 10.5 ps | 10.5 ps |
| Clock slew | 60 ps | 31.0 ps | 32.5 ps | 32.5 ps | 31.7 ps | 30.5 ps | 30.5 ps |
| Logic and clock power, workload at TT | at most 27.5 mW (1g0), 30.3 mW (1g1) | 26.23 mW | 26.71 mW | 26.89 mW | 29.71 mW (at 0.904 ns) | 29.39 mW | 29.61 mW |
| Power, workload at TT (SRAMs) | none set | 80.1 mW (53.8) | 80.5 mW (53.8) | 80.7 mW (53.8) | 88.8 mW (59.1) | 88.4 mW (59.0) | 88.6 mW (59.0) |
| Leakage at TT | none set | 1.049 mW | 1.050 mW | 1.050 mW | 1.051 mW | 1.053 mW | 1.053 mW |
| Static IR drop, VDD / VSS | 3% per rail | 1.46% / 1.52% | 1.44% / 1.35% | 1.44% / 1.35% | 1.56% / 1.78% | 1.52% / 1.68% | 1.53% / 1.68% |
| Range bin, search per frame | 512, 512 cycles | 512, 274 | 512, 274 | 512, 274 | 512, 274 | 512, 274 | 512, 274 |
| SRAM read to egress beat (project check) | 8 cycles | 6 | 6 | 6 | 6 | 6 | 6 |
| Placed cells (synthesized) | about 50,000 | 46,738 (37,656) | 50,186 (37,656) | 50,186 (38,421) | 49,147 (39,209) | 50,751 (39,209) | 50,751 (39,254) |
| SLVT share (project floorplan check) | at most 28% | 0% | 0 of 50,186 | 0 of 50,186 | 0% | 0 of 50,751 | 0 of 50,751 |
| Outline, frozen | 63,400 to 63,470 um2, aspect 1.59 to 1.61 | 318.492 x 199.260 um | the same | the same | the same | the same | the same |
| Utilization, start / placed | 46% when the outline was frozen | 45.61% / 47.2% | 45.61% / 47.7% | 45.61% / 47.7% | 45.86% / 47.6% | 45.86% / 47.9% | 45.86% / 47.9% |
| DRC, LVS | stock classes only | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| Coverage, lines and branches | 90% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% |
| Mutants caught (control) | 85% (70%) | 93.3% (100%) | 96.7% (100%) | 96.7% (100%) | 93.3% (100%) | 96.7% (100%) | 96.7% (100%) |
| Faults caught | every listed fault | 11 of 11 | 13 of 13 | 15 of 15 | 11 of 11 | 13 of 13 | 15 of 15 |
| Final netlist against the RTL (rtl item) | full proof | 8,428 of 8,428 registers | 8,428 of 8,428 | 8,428 of 8,428 (patched RTL) | 8,428 of 8,428 | 8,428 of 8,428 | 8,428 of 8,428 (patched RTL) |
| Layout's FF hold against sign-off's, 20 worst endpoints (make hold-check) | within 5 ps | 1.60 ps | 4.03 ps (r36) | 3.99 ps (r36) | 1.71 ps | 3.86 ps (r36) | 3.26 ps (r36) |
| Two-corner FF hold against FF alone, register to register (make hold-check) | within 1 ps | none differ by 0.01 ps | none differ (r36) | none differ (r36) | none differ by 0.01 ps | none differ (r36) | none differ (r36) |
| Cells added, moved; nets rerouted | 0, 0; the stage's count | - | - | 0, 0; 781 | - | - | 0, 0; 786 |
| Frozen base layers, pins, pin order, outline, clock tree | unchanged | - | - | unchanged | - | - | unchanged |

Spares in every base: 1,614 cells (3.2% of the placed cells at 1g0), 153.4 um2, 1.7 uW of leakage at TT. Power and IR drop are estimates, since the SRAM's power comes from its Liberty view and the specification's figure a macro (5 mW at 1.0 GHz, 5.5 mW at 1.1 GHz). Every SRAM read path rests on the macro's typical-only timing view, with a 10% derate. Grade 1g1's workload for power now runs at its period, 0.909 ns (release 1.2 ran it at 0.904 ns, review finding F3). The run table and records are in [runs/](runs/), with report excerpts of r02 to r39.

Grade 1g1's margins beside release 1.2's (review of release 1.2): setup +8.4 ps in release 1.2, +19.8 ps on the base and +19.9 ps on the ECO layout; hold +3.9 ps, then +0.9 and +1.5 ps; logic and clock power 0.59 mW under the goal in release 1.2 (with the workload at 0.904 ns), 0.91 and 0.69 mW now.

## Release 1.3

Release 1.3 gives both grades spare cells in their base layers and makes the first late change on them as a metal-only ECO. The angle engine negates and conjugates the egress samples for its Doppler phase correction, and -32768 has no 16-bit negation, so from ECO 1 on the scale stage passes -32768 on as -32767 (Interface of mimo_dec, section Scaling). The frozen design's RTL and scripts stay as they are; the ECO is a script on the routed base with its RTL, model, bench and case changes as patches in [eco/eco1/](eco/eco1/), and each ECO has its own sign-off configuration with the grade's limits, a `[frozen]` table and its own goals.

- Spare cells (specification, section Spare cells; run r28): 47 clusters on a 12 x 8 grid over the core, weighted by the cell density around each site, with 61 control kits of 14 LVT gates, 72 value kits of 8 gates at the scale, search and ingress registers, and 184 shared tie cells. They are 1,614 cells, 3.2% of the 50,186 placed cells at 1g0 (r29), 153.4 um2 (2.1% of the cell area, 0.25 points of core utilization) and 1.7 uW of the 1.05 mW leakage at TT. No spare flops: a fix that needs a register is not metal-only. The plan's estimate on placed trials showed that a fix cannot go in front of the scale registers (37 to 43 ps of slack at SS) and fits behind them.
- ECO 1 ([runs/r31_eco1.rst](runs/r31_eco1.rst)): `make gds ECO=eco1` wires a 7-gate decode behind each scaled value's registers onto the nearest free spares (224 at each grade), routes only the 781 (1g0) and 786 (1g1) changed nets with every other wire held (run r27), and checks that no clock net's wiring changed. The masks of M1 to M7 and V1 to V6 change; M8, M9 and the base layers do not.
- Bench: cycles are counted in integers, so every workload runs at its grade's period (1g1 at 0.909 ns, finding F3), and a new search case catches the mutant that survived release 1.2 (29 of 30 caught). The configuration latency is derived for both grades (Interface of mimo_dec, section Configuration latency).

How to build each level:

    make signoff                      # grade 1g0: the base, then ECO 1, each with its sign-off run
    make signoff GRADE=1g1            # grade 1g1 likewise
    make gds ECO=eco1 [GRADE=1g1]     # ECO 1's layout alone, on the grade's routed base
    make eco1-test                    # ECO 1's model, cases and bench, and the crossed probes

The figures of release 1.3 are in the table at the top of this page, each from the sign-off run that its column names (r29 and r30 at cc818da, r31 and r32 at 7a7487e).

Runs: r27 (ECO routing method), r28 (spare plan and estimate), r29 to r32 (`--record`), r33, r34, r37 and r38 (`signoff run --release` on the four configurations), r35 and r39 (`make signoff` and `make signoff GRADE=1g1` from a clean clone of d998c55 with an empty HOME; each rebuilt the base and the ECO layout of its grade with the DEF md5 of r29 to r32; r35 passed both configurations in one make, and r39 passed the ECO in a second make in the same clone after a disk shortage failed its faults item), r36 (`make hold-check` on the four layouts, [runs/r36_hold_check.txt](runs/r36_hold_check.txt)). The base layouts were built at cc818da and the ECO layouts at 7a7487e; the commits after 7a7487e change documents, pictures, runs/ and tools/README.rst, and (92c3081, d998c55) only the order in which make runs the ECO's checks; the clean clones of d998c55 rebuilt the same four DEFs. The procedure r35 and r39 followed:

    git clone <this repository> mimo_dec && cd mimo_dec && make signoff              # r35, grade 1g0
    git clone <this repository> mimo_dec && cd mimo_dec && make signoff GRADE=1g1    # r39, grade 1g1

In r35 and r39 each clone's build/ was a link to an empty folder of its own on the cache disk, and the two ran one after the other: sign-off's faults copy the project with the built files that the run reads, about 15 copies at once. Two earlier attempts ran out of disk with two such runs side by side, and r39's first ECO sign-off ran out with about 50 GB free (run table, release 1.3). Two earlier attempts also showed that a clean checkout reached the ECO's four-state reset checks before the patched sources and the ECO's netlist existed; 92c3081 and d998c55 make those checks wait for them.

`make signoff-level` checks the free space before anything else runs, on the build's disk and on /var/tmp, where sign-off makes its copies, and stops with both figures (`DISK FAIL: need N GB, free M GB on PATH`) when either is short. The need is one copy of the project for each fault that runs at once (one per core), plus 0.5 GB for every fault. A copy holds the whole project while that is 3 GB or less, and past that only the tracked files, the built files of 1 MB or less and the files that the configuration names. The 0.5 GB covers what a fault writes in its copy and the bench run that it may leave in the run's folder. Two runs of `signoff run --only faults -j 2` on release 1.3's base layouts at 8b2d843 saw at most 0.08 GB and 0.43 GB of these, and copies of the derived size: 0.38 GB at grade 1g0 with all four layouts in the build (4.26 GB), and the whole 2.16 GB at grade 1g1 with that grade's layouts alone. For the ECO's run the check then derives 15.0 GB and 40.3 GB. Fifteen faults need 53 GB at most, less than the 70 GB that was allowed before the check. That fits r39's shortage at about 50 GB free, though the size of r39's clone was not recorded. `SIGNOFF_DISK_NEED_GB` sets a need in place of the derived one, and `make signoff-disk-probe` shows a need above the free space stopping `signoff-level` before its checks and sign-off start.

The flow reads the ASAP7 kit from `$FLOW_HOME/platforms/asap7`; FLOW_HOME must name the flow's install (CI's script sets it to /opt/orfs/flow when it is unset).

CI ([.ci/run](.ci/run)) passed from a clean clone of 2752cba with an empty HOME in 418 s (d998c55 and 037a3f7: about 520 s each), now with the ECO configurations' lock, design and bench items on the patched sources and `make eco1-test`; the lock item has nothing to judge outside the project's own tree.

## Speed grades

One make variable picks the grade, and each grade builds in a folder of its own:

    make signoff                  # grade 1g0, 1.0 GHz: build/, signoff/mimo_dec.toml
    make signoff GRADE=1g1        # grade 1g1, 1.1 GHz: build/1g1/, signoff/mimo_dec_1g1.toml

The functional constraints take the core period from `GRADE` (one table in constraints/func.sdc), and every bound of one core period follows it. The grades share the RTL, the flow and every floorplan and tree setting; no setting differs between them. The 1g1 limits are the specification's for that grade (signoff/mimo_dec_1g1.limits.toml); what both configurations share stands in signoff/mimo_dec_common.toml. Every make target below takes `GRADE`.

## Release 1.2

Release 1.2 adds grade 1g1, the same function to the cycle at a core period of 0.909 ns in the same outline, and lays grade 1g0 out again on the same RTL and flow. The analysis ([runs/r18_speed_grade_analysis.rst](runs/r18_speed_grade_analysis.rst)) timed release 1.1's layout at 0.909 ns: 473 endpoints missed, in the search's squares and sums, the rotation into the butterflies, the butterflies, the ingress ports (padded for hold beyond need), one search clock-gate enable, and two scan paths between the clocks. A layout made for 0.909 ns with the flow as it stood met every timing item, and SLVT for repair was tried and not taken; no retiming or pipeline stage was needed. The changes:

| Target | Limit or goal | 1g0, release 1.1 (r15 at 620fee2) | 1g0, release 1.2 (r21 at 2a71291) | 1g1, release 1.2 (r22 at 2a71291) |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz (1g0), 1.1 GHz (1g1) | setup slack +41.9 ps | setup slack +47.3 ps | setup slack +8.4 ps |
| Hold at SS, TT and FF, 5% OCV | >= 0 | +9.7 ps at FF (func and shift) | +8.1 ps at FF (func and shift) | +3.9 ps at FF (func and shift) |
| Clock insertion delay, `clock_latency_ns` | at most 0.330 | 0.313 (17 ps to spare) | 0.314 (16 ps to spare) | 0.295 (35 ps to spare) |
| Clock skew, `clock_skew_ns` | at most 0.050 | 0.042 (8 ps to spare) | 0.045 (5 ps to spare) | 0.037 (13 ps to spare) |
| Logic and clock power, workload at TT | at most 27.5 mW (1g0), 30.3 mW (1g1) | 26.06 mW | 26.23 mW | 29.71 mW (workload at 0.904 ns) |
| Power, workload at TT | none set | 79.9 mW (SRAM 53.8 mW) | 80.1 mW (SRAM 53.8 mW) | 88.8 mW (SRAM 59.1 mW, 5.5 mW each) |
| Port register arrival against the mean | 50 ps (1g0), 45.5 ps (1g1) | 13.0 ps | 11.8 ps | 10.3 ps |
| Clock slew | 60 ps | 30.9 ps | 31.0 ps | 31.7 ps |
| Range bin time | 512 cycles | 512 | 512 | 512 |
| Search per frame | 512 cycles | 274 | 274 | 274 |
| SRAM read to egress beat | 8 cycles | 6 | 6 (latency check, r21) | 6 (latency check, r22) |
| Cells | about 50,000 | 44,358 placed (35,050 synthesized) | 46,738 placed (37,656 synthesized) | 49,147 placed (39,209 synthesized) |
| SLVT share | at most 28% | 0% | 0 of 46,738 (floorplan check, r21) | 0 of 49,147 (floorplan check, r22) |
| Outline, frozen | 63,400 to 63,470 um2, aspect 1.59 to 1.61 | 318.492 x 199.260 um, 63,463 um2, 1.598 | the same | the same |
| Utilization, start / placed | 46% when the outline was frozen | 45.16% / 46.8% | 45.61% / 47.2% | 45.86% / 47.6% |
| Static IR drop | 3% per rail | VDD 1.53%, VSS 1.40% | VDD 1.46%, VSS 1.52% | VDD 1.56%, VSS 1.78% |
| DRC, LVS | stock classes only | DRC 0, LVS pass | DRC 0, LVS pass | DRC 0, LVS pass |
| Coverage | 90% lines and branches | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% |
| Mutants caught | 85% (control 70%) | 96.7% (100%) | 93.3% (100%) | 93.3% (100%) |
| Faults caught | every listed fault | 11 of 11 | 11 of 11 | 11 of 11 |
| Final netlist against the RTL, sign-off's comparison | proof | 140 of 27,999 compare points on random cycles | full proof, 8,428 of 8,428 registers | full proof, 8,428 of 8,428 registers |
| Layout's FF hold against sign-off's, 20 worst endpoints | 5 ps (make hold-check) | within 1.21 ps (r19) | within 1.60 ps (against r21) | within 1.71 ps (against r22) |
| Layout's two-corner FF hold against FF alone, register-to-register endpoints | 1 ps (make hold-check) | none differ by 0.01 ps (r19) | none differ by 0.01 ps | none differ by 0.01 ps |

- Constraints: the core period follows `GRADE`; scan chain 0's two paths between `clk` and `ring_clk` (into the ring domain from `scan_in`, and from the lockup latch into the core domain) take the crossing bounds of the other crossings, and the tree stage puts three delay buffers in front of chain 0's first scan input, which only shift mode checks for hold (review finding F1).
- RTL (commit f9d8dd2): the search's squarers are written as a carry-save tree in gates, so that sign-off's comparison of the final netlist with the RTL is a full proof at both grades, where release 1.1 left 140 compare points on random cycles; 7% more cells ([runs/r20_rtl_proof.rst](runs/r20_rtl_proof.rst), finding H2).
- Route stage: on extracted wires after detailed routing, each ingress path under 10 ps of setup slack loses the hold buffer nearest its register where 5 ps of hold slack remain, and the joined nets are routed again (finding F2). 195 buffers came out at 1g1; none at 1g0.
- `make hold-check` holds the layout's two-corner FF hold against FF alone within 1 ps and against sign-off within 5 ps, and `make hold-check-probe` shows it failing on release 1.0's layout read SS first ([runs/r19_hold_check_bound.rst](runs/r19_hold_check_bound.rst), finding H1).
- The power workload of grade 1g1 ran at 0.904 ns in release 1.2 (finding F3); release 1.3 runs it at 0.909 ns.

Runs: r18 (analysis), r19 (hold check bounds), r20 (the RTL comparison), r21 and r22 (`make signoff SIGNOFF_ARGS=--record` at 2a71291 for 1g0 and 1g1), r23 and r24 (`signoff run --release` at 5701e89), r25 and r26 (`make signoff` from a clean clone of 5701e89 with an empty HOME). Excerpts are in runs/. Release 1.2 is commit 2a71291 for the design and its recorded figures; later commits change documents only. r25 took 25 min 30 s and r26 19 min 31 s, each ending SIGNOFF PASS on the DEF of r21 or r22. Two earlier attempts at r26 were lost to the machine, not to the design: one ran out of memory with three sign-off runs at once, after sign-off's gatesim item, and one lost its faults when the disk holding their project copies filled up; r26 is a third clean clone of the same commit, run alone.

CI ([.ci/run](.ci/run)) passed from a clean clone of 4377ad6 with an empty HOME and no FLOW_HOME in 273 s, with both grades' flows through placement (6070b68: 344 s, beside a sign-off run). The attempt before the one of 6070b68 failed sign-off's mutants item when the command's own runner could not start a bench script it had just written ('Text file busy'); nothing was changed between the two.

Closed by release 1.2: grade 1g1 at every target and goal; grade 1g0 laid out again and held to release 1.1's goals; a full proof of the final netlist against the RTL at both grades; the hold check's bound measured and seen to fail on a bad input.

## Release 1.1

Release 1.1 takes back clock insertion delay and power in the frozen outline, with the RTL, the testbench, the cases, the constraints and the limits unchanged. The analysis of release 1.0 ([runs/r12_clock_power_analysis.rst](runs/r12_clock_power_analysis.rst)) found that every tree stage costs 30 to 50 ps at SS, that the trunk took five stages and 172 ps to the die centre, that the ring tree was delayed to the core tree on purpose, and that 8.4 of the 30.6 mW of logic and clock power went to the clock pins of registers that have an enable in the RTL but no clock gate, and to the tree that feeds them. The changes ([runs/r13_release_1_1.rst](runs/r13_release_1_1.rst)):

- Synthesis turns every register enable of 16 bits or more into clock gates of the kit (294 gates), whose test enable the scan swap puts on `scan_en`; equivalence reads the gates as enables. The RTL's four gates stay.
- The clock trunk has three LVT stages (the tree builder's root buffer beside the pin, two buffers of its own) in place of five RVT, and the tree is LVT throughout.
- The ring tree's delay buffers are LVT and aimed 10 ps before the core tree at FF, so that the shift-mode crossings keep their hold at FF (r15: at least +26.0 ps) and the ring tree ends level with the core tree at SS.
- The layout sessions read FF before SS, so that hold repair sees the arc groups that sign-off sees; each input port's net to its buffer is kept untouched, which mends the port that experiment e01 left without a buffer. `make hold-check` holds the layout's 20 worst FF hold endpoints against a sign-off run's.
- The floorplan check holds the die to the frozen outline and reports start utilization, which the smaller netlist now sets at 45.16%.

Runs: r13 and r14 judged earlier layouts with sign-off's power, slack, electrical and clocks checks and were not taken (r13 missed hold by 0.6 ps in shift mode); r15 (`--record`, 620fee2), r16 (`--release`, 2f001c3) and r17 (`make signoff` from a clean clone of 11b08ef with an empty HOME, which rebuilt the same DEF) judged the release layout. Release 1.1 is commit 2f001c3 for the design and its recorded figures; later commits change documents and the power grouping script only.

CI ([.ci/run](.ci/run)) passed from a clean clone of e886323 with an empty HOME and no FLOW_HOME in 176 s (6cb50c7: 187 s).

Closed by release 1.1: the three goals; the layout's hold at FF with every arc group, checked against sign-off; the ingress hold (+5.7 ps in r08, +18.3 ps now); the integration notes' clock arrival table, insertion delays and ingress hold, and the views, are brought to the new layout.

## Release 1.0

Release 1.0 is the design at commit d9c571a, signed off by r08 (`--record`, 4de2b29), r09 (`--release`, fbc5166) and r11 (`make signoff` from a clean clone of d9c571a, 26 minutes, SIGNOFF PASS); r10 failed two faults and led to d9c571a. Its records and excerpts stay in runs/ (record "Runs r08 to r11").

## Rebuilding an earlier release

Each release is rebuilt in a clone of its own, at its own commit, where its own runs/signoff.csv holds the figures that its record check compares with:

    git clone <this repository> mimo_dec-1.0 && cd mimo_dec-1.0 && git checkout d9c571a && make signoff   # release 1.0 (r11's procedure)
    git clone <this repository> mimo_dec-1.1 && cd mimo_dec-1.1 && git checkout 2f001c3 && make signoff   # release 1.1 (r17's procedure, from 11b08ef)

Such a rebuild is judged without the locked files of later releases: the limits of grade 1g1 did not exist at releases 1.0 and 1.1, so their configurations neither include nor need them. Sign-off's lock item compares a project with the locked files wherever it finds them beside it; in a clone outside the project tree it has nothing to compare (r17: not applicable), and a clone of 1.0 or 1.1 placed beside them lacks the 1g1 limits file, which that item would count against it although the old release never used the file; the rest of such a run judges the old release as it stood. Neither procedure was run again for release 1.2.

## RTL freeze

The RTL is frozen at commit a3ef493 (files in rtl/ and design.json's file list). From here on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. Commit f9d8dd2 is such a change: the search's squarers are written as a carry-save tree in gates, so that sign-off's comparison of the final netlist with the RTL proves all 8,428 registers, where release 1.1 left 140 bits of `u_search.power` on random cycles ([runs/r20_rtl_proof.rst](runs/r20_rtl_proof.rst)); both grades of release 1.2 are built from it. Release 1.1's figures are those of a3ef493. The outline is frozen with it at a 318.492 x 199.260 um die and a 316.332 x 197.100 um core, as derived in the specification's Floorplan section, for both grades. The floorplan script holds these figures and reports the outline that the current netlist would give.

## Known weaknesses

- `make hold-check` on the release 1.3 layouts (r36) reads the layout's 20 worst FF hold endpoints within 3.26 to 4.03 ps of sign-off's, against the bound of 5 ps; release 1.2 read within 1.71 ps. The difference comes from the layout tool's parasitic extraction, which reads the capture clock branch of `u_cube_write.write_a_west[148]` lighter than sign-off's; with sign-off's parasitics the layout's timer agrees within 0.05 ps, and no setting of the layout's extraction closes the gap (r48). The derivative's hold repair margin carries it instead (11 ps), and the bound has about 1 ps to spare. Why the gap grew from release 1.2 was not separated, since release 1.2's layouts were not timed again.
- `make signoff` at grade 1g1 did not pass in one make from a clean clone: r39's ECO sign-off failed its faults item when fault copies ran out of disk, and passed when run again in the same clone. `make signoff-level` now stops before sign-off when the derived need is not free, but the check has not yet run in a whole `make signoff`. The need leaves out the run's own reports beside the faults and any other run that shares the disk, and the 0.5 GB that each fault writes was measured in two faults runs on the base layouts, where the two faults in the views did not run because those builds had no views, and the ECO's own two faults were not among them. The copy rule and /var/tmp are the sign-off command's, as its help and those runs show, so a new version of the command can change the need.
- The spare plan was derived from release 1.2's placement and serves both grades; its estimate uses placement parasitics and ideal clocks. A lane-wide fix that takes spares from a second or third cluster pays 400 to 650 ps in the estimate (r28).
- The ECO's route stage holds the clock nets' double spacing by keep-outs; the router's own DRC and sign-off's routing item hold rule nets to the LEF's spacing only (record r27).
- The scan path around the patch is kept by a walk through buffers and inverters from bit 0's output; two first layouts of ECO 1 got it wrong, and the chain tracers and sign-off's equiv, rtl and gate simulation caught them (record of ECO 1).
- The main bench still lets one mutant of the default draw survive, the search's clock gate held open: it shows at a port only when a `tlast` error stop falls within the 9 edges between the search's last read and its last compare, and the main bench may not reach inside the design. The search clock gate check catches it (r64), but as an extra bench, which sign-off's release bar does not count, and not in sign-off's gate-level runs, whose flat netlists keep no instance names; `make search-gate` runs it on the netlists instead. Of the survivors of mutant seeds 1 to 4, three in the status crossing have neither a test nor a proof, and the squarer survivor's proof covers its sum alone (r71, r88). Two others are caught by the crossing's hold word check (r87), which runs on the RTL only, outside sign-off: a bind into the crossing's module finds nothing in sign-off's flat netlists and Verilator skips it without a message. The check's simulation has no delays or metastability, and at 1.0 ns its crossing bench meets one phase between the clocks.
- The testbench's drain limit after a `tlast` error holds beats that the join takes at once, the tlast run's only kind; the 8 beats after the check of a beat that waits for another port or a cube half are not checked (r86).
- The squarers in gates cost 7% more cells (37,656 against 35,058 synthesized at 1g0) and 0.46 mW of logic power at 1g0 (run r20), the price of the full proof.
- Grade 1g1 closes with thin margins: in release 1.3 its base keeps +19.8 ps of setup and only +0.9 ps of hold at FF (r30; release 1.2 had +8.4 and +3.9 ps in r22), and 0.91 mW on logic and clock power; the ECO layout reads as listed in section Release 1.3. Its ingress ports keep 259 ps of the period: the route stage trims their hold padding on extracted wires to 5 ps of hold slack, four times the agreement measured between the layout's extraction and sign-off's on the first 1g1 layout (1.32 ps; 1.71 ps against r22).
- The goals pass with thin margins at 1g0: 16 ps on `clock_latency_ns` and 5 ps on `clock_skew_ns` in release 1.2 (r21), against 17 and 8 ps in release 1.1 (r15); at 1g1 35 and 13 ps (r22). The tree builder's own settings moved the insertion delay by -9 to +50 ps in trials without a pattern that its reports explain (record of r13 to r17, Trials at the tree stage), and the FF-first sessions cost 7 ps of it, because the tree builder balances at the corner read first.
- The ring tree's match rests on two measured figures: extraction takes more off the core tree than off the ring tree at FF (about 16 ps in the first outline, 10 ps in the compact outline's one-stage trunk, r41), and the ring tree's delay (all in cells) scales with the corner unlike the core tree's (partly wire). The first was measured again for the compact outline after its first trial missed hold in shift mode by 3.3 ps against the 6 ps margin (r41); a changed floorplan or tree needs both measured again.
- Hold at FF is +6.9 ps at 1g0 (r29, r31) and +0.9 ps (base, r30) and +1.5 ps (ECO 1, r32) at 1g1 after 10 ps of hold uncertainty; release 1.2 had +8.1 and +3.9 ps (r21, r22). Split by kind of path (run r45, [runs/r45_hold_split.rst](runs/r45_hold_split.rst)), grade 1g1's figures belong to an ingress port path (`s2_axis_tdata[65]` into `u_ingress2.port_data[65]`), whose hold is the parent's budget at the port: a minimum input delay of 0 ps, which the parent must meet (integration notes, Hold at the ingress). Register to register, sign-off's FF hold is +6.85 ps (base) and +6.88 ps (ECO 1) at 1g0 and +8.04 ps on both 1g1 layouts, in both modes, more than the 4 to 6 ps that the sign-off command's notes on closing report flat timing at the top to take off hold inside a block. Flat timing in a parent (r59, r60) reads +7.31 and +9.01 ps there, and +28.41 ps on the 1g1 ingress.
- The layout tool's timer and sign-off's differed by up to 41.5 ps of hold slack on one path in release 1.0 (`u_search.energy[2]`); on release 1.1 sign-off's 20 worst FF hold endpoints read within 1.21 ps in the layout's session, but other paths can differ more: `ring_in_data[11]` reads +5.2 ps in the layout's FF session against +14.6 ps in r15.
- The hold check's comparison with sign-off covers sign-off's 20 worst FF hold endpoints, which read the same with SS or FF read first, so an optimistic loading of the corners is caught only by the comparison with FF alone in the same timer (run r19). That comparison cannot see a fault that both sessions share, and it leaves port paths out. `make hold-check-probe` needs release 1.0's layout and r08, so it is not in CI.
- The derivative keeps +7.77 ps of FF hold register to register (r51) against its 6 ps bound, and its worst port path (`ring_in_data[11]`, +8.51 ps) counts from a minimum input delay of 0 ps that the parent must meet. Its static drop reads 2.31% on VSS against 3% (estimate 2.0%), and its setup slack, +34.2 ps, is 10 ps less than release 1.3's 1g0 ECO layout.
- `runs/power_groups.py` lets a register whose scan input is its only toggling data pin read up to 100 ppm more power with its data pins still, which the power engine gives to a few scan flops (5 on r51); the cause in the kit's tables was not traced (r67).
- The free-disk check before sign-off was seen to stop a real `--record` run once on its own argument parsing (a value starting with a dash), which the probe had not tried; it was mended before r51.
- The SRAM has no layout in the kit, so DRC and LVS take it as a black box with its LEF pins, and its timing rests on a typical-only view.
- Sign-off's DRC checks a sample of the die's 10 um windows in each run, a fifth of them. On the release 1.0 layout thirteen draws covered 331 windows (51.7%) as counted by runs/drc_windows.py, which places some sparse windows differently from the new count (r56), and the layouts of releases 1.1 to 1.3 were checked by the default draw of their runs. `make drc-draws` now runs the drc item with further seeds: 30 draws covered 335 of the derivative's 456 windows (73.5%, r55 and r69), and thirteen draws 60.3% and 59.7% of release 1.3's two ECO layouts (r56, r57), all without a marker outside the stock rules. The draws favour the central strip, where the cells are; 113 of the derivative's 121 missing windows lie over or beside an SRAM, and 95% of any die was not reached. It would take some 25 more draws of 20 to 30 minutes each on the derivative. A flat run of the flow's KLayout deck over the whole GDS was tried on release 1.0 and stopped after 11 minutes and 10 GB in the well rules.
- Every bench case runs with `clk` at 1.0 ns in sign-off at both grades; grade 1g1's power workload runs at 0.909 ns. The bench passes all eleven runs at 0.909 ns when started by hand, which no check repeats.
- The specification's schedule with the search disabled (8 cycles a frame) is not checked by the bench, since no run has such frames at full rate.
- The views' checks tell a shift model from a functional one by its library name only. `make flat-timing` compares the models with flat timing at every port in func and shift, at SS and FF; the TT corner and scan capture are not timed, the port nets' share of the 2 ps bound was measured on three layouts rather than derived, and the insertion delays that the parent's neighbours take assume the `BUFx2` that the block's constraints put on each clock pin (integration notes, section Flat timing in a parent). The views of release 1.2 were built by r21 and r22 at 2a71291; the views note names the commit at which each grade's part was generated.
- The final GDS is remade whenever the merge script's file is newer than it, so its md5 changes with its date although the layout does not (the `--record` run of this release merged the derivative's again); the hand-off GDS in the views has fixed dates and kept its md5 through that merge (r70).
- There are timing constraints for the functional and shift modes only, not for scan capture.
- Three sign-off runs at once exceed the machine's 47 GB: release 1.5 lost one `--record` and two `--release` runs to the out-of-memory killer and ran them again with at most two at a time (r76, r80, r81). `make signoff-level` checks disk, not memory.
- The parent of `make flat-timing` takes the integration notes' insertion delays for its neighbours, measured with a `BUFx2` on each clock pin; a parent that drives the pins harder shifts the port paths by up to 36 ps at SS (integration notes, section Flat timing in a parent). Setup inside the block reads up to 8.7 ps less flat than in the block alone on the 1g0 ECO layout (+35.32 against +44.0 ps), which was not traced.
- The 1g1 timing rests on the same typical-only SRAM view and the same derates as 1g0; no read path through an SRAM is among the worst, but those paths are estimates at both grades.
- The scan chain tracer follows scan inputs only; a flop whose scan enable is cut is found by the shift simulation alone.

## Use

Every target takes `GRADE=1g1` for the 1.1 GHz grade (build/1g1/); without it, grade 1g0 (build/). With `ECO=eco1` the checks, views and sign-off targets work on the ECO layout in the grade's eco1/ folder.

    make test          # model tests, vectors check, testbench (11 runs), four-state reset, latency and SRAM model checks
    make ci-flow       # synthesis through placement, equivalence, early sign-off, floorplan check
    make gds           # clock tree, routing, fill, GDS
    make views         # abstract, timing models (func and shift, SS and FF), netlists, parasitics, constraints, views note
    make views-check   # the views' checks again on the views already built
    make vectors       # the model's test vectors, in build/vectors
    make hold-check    # hold at FF on the final layout, FF alone and with both corners, held against FF alone and a sign-off run (HOLD_CHECK_SIGNOFF)
    make hold-check-probe  # hold-check on release 1.0's layout read SS first, which must fail (HOLD_PROBE_DB, HOLD_PROBE_SPEF, HOLD_PROBE_SIGNOFF)
    make clock-stages  # the clock trees stage by stage at SS on the final layout
    make power-groups  # power at TT by group of cells on a sign-off run's workload (POWER_GROUPS_RUN)
    make setup-paths   # worst setup path of each endpoint named in PATHS_ENDPOINTS, with clocks, cells, Vt and wires
    make eco-route     # metal-only ECO: the nets in ECO_CHANGED_NETS routed on ECO_PATCHED_DEF with all other wiring held,
                       # spliced, checked and compared with ECO_BASE_DEF (run r27)
    make eco-trial     # eco-route on a stand-in patch of ECO_BASE_DEF: 703 nets of u_scale rerouted
    make eco-wires-probe eco-route-check-probe eco-route-probe  # the ECO checks on planted faults, after eco-trial
    make spare-estimate  # a lane-wide fix on the nearest spares of the placed layout, timed at SS (run r28)
    make gds ECO=eco1  # ECO 1 on the grade's routed base: patched sources, patch on spares, routing, final database
    make eco-picture ECO=eco1  # picture of the ECO layout with the changed nets and the spares in use
    make eco1-test     # ECO 1's model tests, cases, bench, and the base and ECO benches crossed with the RTL
    make config-latency  # configuration latency at both grades' periods, against the interface's bounds
    make signoff       # base and then every ECO from a clean checkout, each with the sign-off command, the project's checks and flat timing
                       # (SIGNOFF_ARGS=--record or --release, run folder SIGNOFF_RUN, default full)
    make signoff-disk-probe  # the free-disk check before sign-off, on a need above the free space, which must stop it
    make hold-split-probe    # the 6 ps register-to-register bound on a planted copy of a sign-off run (HOLD_SPLIT_PROBE_RUN)
    make hold-trace extract-trial  # the layout's FF hold traced against sign-off's, and the layout's extraction trials (run r48)
    make pictures      # the level's layout and release 1.3's 1g0 base at one scale (PICTURE_BASE_DEF)
    make drc-draws SEEDS="0 1 2"  # sign-off's drc item with each seed, side by side (DRC_JOBS, DRC_CORES), and the windows drawn (runs r55 to r57)
    make drc-draws-probe SEEDS=0  # the draw count on planted bad runs, which must each fail
    make flat-timing   # the block in a timing parent, flat and from its models, func and shift at SS and FF (run r58)
    make flat-timing-probe  # a planted optimistic model arc and a planted hold shortfall, each of which must fail
    make search-gate   # the search clock gate check on the RTL and the build's synthesized and final netlists (run r64)
    make search-gate-probe  # the gate's enable tied high in copies of the RTL and a netlist, where every run must fail
    make mutant-proofs mutant-proofs-probe  # module miters of the survivors of mutant seeds 1 to 4, and their probe (runs r71, r88)
    make bench-drain-probe  # the tlast run with a drain limit of 8 beats, which must fail (run r86)
    make cdc-hold      # the crossing's hold word check in the crossing bench and the testbench's runs, at both grades' periods (run r87)
    make cdc-hold-probe  # seed 4's mutants 17 and 103 and a planted configuration-side fault, each of which must fail
    make cdc-hold-survivors  # the least times of the three status-crossing survivors, for the record

With `OUTLINE=compact` the targets build and check release 1.4's derivative at grade 1g0, in build/compact/ with signoff/mimo_dec_compact.toml. `make views OUTLINE=compact` writes its views into build/compact/views, and `make views-check OUTLINE=compact` runs their checks again. `make views-doc OUTLINE=compact`, which `make views` runs last, writes the outline, pin and supply strap tables of the integration notes' section Release 1.4 from the final DEF (flow/pin_table.py) and then the derivative's parts of the views note (section Compact outline). It fills the views note only once the layout's sign-off run is listed with its DEF md5 in flow/views_doc.py, and stops on any other layout. CI runs the derivative's lock, design and bench items, `make ci-flow OUTLINE=compact` and `make scan-shift OUTLINE=compact` on its placed netlist after release 1.3's steps. From a clean clone of 88b0830 with an empty HOME it passed in 746 s, with the machine shared with other runs.

Required tools: the sign-off command `signoff`, Verilator, Python 3 with numpy, OpenROAD, KLayout and ImageMagick (the ECO pictures), and the team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run).
