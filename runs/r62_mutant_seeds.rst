Runs r62 to r65: mutant seeds 1 to 4, the search clock gate check and coverage
================================================================================

Sign-off's mutants item draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 and 14 of them. Every run before this one drew with the default seed, where one mutant survived: the search's clock gate held open (``u_gate_search.enable`` stuck at 1, number 12). We drew seeds 1 to 4 as well, on grade 1g0's base (``signoff/mimo_dec.toml``, whose RTL grade 1g1 shares) and on the derivative (``signoff/mimo_dec_compact.toml``, ECO 1's sources), each with ``signoff run CONFIG --only mutants --seed N -j 4``. The draw comes from the RTL's text, which did not change, so both configurations drew the same mutants under the same numbers, apart from one mutant that the derivative numbers 28 and the base 27.

r62 ran the four seeds with the bench as it stood, at e1e3b96, with ECO 1's sources as ``make eco-src`` had built them from that commit. Every survivor then got a better test where one could be found, and r63 ran seeds 0 to 4 again at 3c438ab, whose bench, cases and configurations are those of bfa5ed3. r64 is the check of the search clock gate and its runs, r65 coverage before and after.

Seeds 1 to 4, by run
--------------------

The figures are sign-off's own lines, the same on both configurations in every seed (folders ``build/signoff/mut_seedN`` and ``build/compact/signoff/mut_seedN`` for r62, ``bench_mut_seedN`` for r63). "Other" counts the mutants that sign-off proved equivalent or set aside by its rule for RAM pins and scan mode, and then drew again.

.. list-table::
   :header-rows: 1

   * - Seed
     - Drawn (all, control)
     - r62 caught, all
     - r62 caught, control
     - r63 caught, all
     - r63 caught, control
     - Other (all, control)
   * - 0
     - 30, 20
     - 29 (r51)
     - 20 (r51)
     - 30
     - 20
     - 1, 0
   * - 1
     - 30, 20
     - 27
     - 18
     - 29
     - 19
     - 2, 1
   * - 2
     - 30, 20
     - 27
     - 19
     - 28
     - 19
     - 2, 2
   * - 3
     - 30, 20
     - 26
     - 18
     - 29
     - 18
     - 1, 0
   * - 4
     - 30, 20
     - 25 (FAIL, under 26)
     - 19
     - 28
     - 19
     - 1, 0

Seed 4 failed the bar of 26 in r62 and passes in r63. Seed 0's 30 of 30 counts the search clock gate check's extra bench, which does not count at a release; the design's own bench alone catches 29 of 30 there, as sign-off notes ("all: 96.7% by the design's own bench alone"). In seeds 1 to 4 the extra bench catches nothing that the main bench misses.

Survivors and their tests
-------------------------

r62 left 21 survivors in seeds 1 to 4. Ten of them are caught in r63 by the tests below, each of which was first seen to fail on a copy of the RTL with the same change and to pass without it, in Verilator, before sign-off's own mutant confirmed it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 38 20

   * - Seed, number
     - Mutant
     - Test added
     - r63, caught by
   * - 1, 18; 3, 5; 4, 16, 25, 30
     - a partial product of a squarer in ``mdec_square_sum`` stuck at 1 or inverted
     - four range bins in the search case whose search ends in an exact tie on every transceiver, so that any change to one square that favours the rival moves the offsets found
     - search
   * - 3, 6
     - bit 3 of the I input of TX 3's squarer inverted
     - the same tied range bins
     - search
   * - 1, 27 (28 on the derivative)
     - ``frame_offsets[0]`` cleared while the sequencer waits for the search's result
     - ``m_axis_tuser`` while no beat is offered must show the offsets of the beat before or after it
     - lags, ring_reset
   * - 1, 92
     - the search's read counter moving while the decoder is stalled
     - the backpressure run holds two beats on the egress at its first two frame ends, so each search starts with the decoder stalled for 39 cycles
     - backpressure
   * - 2, 17
     - bit 7 of the ring address ignored where CONTROL is decoded
     - writes of each register's inverted reset value to its address with one of bits 3 to 7 set, which must change nothing
     - ring
   * - 3, 11
     - the core reset synchronizer bypassed in functional mode
     - the core reset falls while a beat waits on the egress, so a reset taken before the synchronizer's two edges breaks the AXI hold rule
     - core_reset

The tied range bins are the generator's ``stimulus.tied_leakage``: per transceiver, Doppler 0 vectors of four RX whose energies at a winner and a rival 3 or 5 offsets apart are equal, with every other offset 2^32 or more below, so the lower offset wins by the tie rule. On a model of the squarers' partial products (every cross, negative and diagonal term of both squares of the four squarers, stuck at 0, stuck at 1 or inverted, 5,040 changes), the search case's first five range bins move the offsets found for 1,610 of them and all nine range bins for 5,002 (``python3 runs/square_mutants.py``, which adds each change's weight to the energies of the offsets and leaves out the 40-bit power's wrap). The first attempt at the stalled search held it for 40 cycles, an even count, after which the counter bit that the mutant flips was back where it started; the stalls are now 41 cycles long, 39 of them with the search stalled, and ``m_axis_tready`` is no longer random near the second frame end, so the count does not depend on the run's seed.

Eleven survivors remain, the same on both configurations. None was proved equal to the design in these runs: the equivalence checker compares the two designs register by register, and each of these changes the next state of some register, so a proof that the outputs never differ would have to follow the registers over time. The record "Run r71: proofs for the eleven survivors of mutant seeds 1 to 4" proves five of them equal to the design (the three extra macro reads, and seed 2, number 95, and seed 3, number 94, for every ring period of at least four core periods), proves part of seed 1, number 19, and finds that the five others in the status crossing do change the ring's copy of the status in a module-level trace. They stay as listed misses, with what we found here:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Seed, number
     - Mutant
     - Why no test catches it
   * - 1, 19
     - bit 11 of ``x & z`` stuck at 1 in adder 4 of level 1 of TX 1's squarer
     - Bit 11 of all three inputs of that adder is 0 in every case, by the tree's structure (``python3 runs/square_tree.py 1 4 11``), so the mutant adds exactly 2^12 to every result of that squarer. That adds the same amount to every offset's energy, never wraps the 40-bit power or the 44-bit energy, and reaches no port.
   * - 1, 104; 2, 7; 3, 99
     - a half's read enable of group A or B held on, or taken from the other half
     - The macro reads a word that is never selected: the half and group selects of the read register pick the macro that the read was meant for, and a write to that half keeps its own address and write enable. Only the macro's pins and its half's clock gate change.
   * - 2, 19; 4, 18
     - the status capture no longer waits for the status ack to fall
     - With the ack high the quiet counter is held at 0, so the only extra capture falls in the cycle after the ack rises and takes the core's values one cycle later. The ring loads the hold register two ring cycles after that, so FRAME_OFFSETS and STATUS can differ only when they change in that one cycle, and then by one core cycle of latency.
   * - 2, 95; 3, 94
     - the configuration hold register loaded whenever the ack is low, or on every ring edge
     - The core loads the hold register when its synchronized ack rises, 2 to 3 core cycles after the ring's capture edge and before the next ring edge, so by our reading of the handshake it takes the same value in both designs while the ring period exceeds three core cycles (10 ns against 1.0 ns here). This was reasoned, not simulated over clock ratios.
   * - 3, 16; 4, 17
     - the status quiet counter not cleared by a core reset, or restarting at 16
     - They let a status capture come sooner after a core reset or an ack. A run that read FRAME_OFFSETS on every ring cycle across the core_reset run's reset saw the first value after the reset 76.8 ns after it, and 66.8 ns with either mutant and with the quiet guard removed altogether, because the ring side's own handshake set the pace there. No bound that the interface gives separates them, so that check was not kept.
   * - 4, 103
     - the status hold register of FRAME_OFFSETS loaded whenever no capture is made
     - The ring then loads a fresher value: in the search run the new offsets were first read 12 to 30 ns after they changed, against 48 to 90 ns. The earliest that the synchronizers allow is one core cycle and one ring cycle, 11 ns, so a bound drawn from them does not catch it. The change breaks the rule that the hold register is still while the ring samples it, which a simulation without metastability cannot show.

Survivor 12: the search clock gate check (r64)
-----------------------------------------------

The search clock gate opens at a frame start with the search enabled and must close at the edge where the offsets found become the frame's (specification, section Search schedule: E + 9 to E + 274). Held open, it changes no port unless a ``tlast`` error stop falls in the nine edges between the search's last read and its last compare. The check therefore watches the gated clock itself, against the bench's own view of the stream:

- no edge while a range bin decodes, from the edge that takes its beat 0 to the edge that takes its beat 509 (the search may start once beat 511 is in the egress skid entry)
- no edge between range bins, nor before a frame start whose configuration has the search disabled
- before a frame start with the search enabled, one run of at least 266 edges without a pause, ending at least 9 edges before beat 0 is taken (E + 274 against E + 283)
- edges at which the core is in reset are not judged, since the search's registers take their reset on this clock

We found by experiment what sign-off's items accept:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What it did with a bench that reaches inside the design
   * - design, bench
     - They judge the main bench alone and ignore ``[[extra_bench]]`` (bench/inside: "0 places where the bench reaches inside the design", with the extra bench present).
   * - coverage
     - It ran the extra bench's runs beside the main bench's.
   * - mutants
     - It builds every bench, the extra bench included, on Yosys's flat netlist of the RTL (``mutants/mutated.v``). A reference to ``dut.u_gate_search.u_icg.GCLK`` failed to build there ("Can't find definition of 'u_gate_search'"), since the gate is an instance named ``\u_gate_search.u_icg`` of the kit's ICGx1 cell.
   * - gatesim
     - It ran the main bench's 11 runs alone on each netlist (22 items). Its flat netlist keeps no cell instance names: the gate is a latch with the comment ``// u_gate_search.u_icg``.

So the main bench is left as the command's rules want it, and the check lives in ``tests/search_gate/search_gate_check.sv``, a module bound into the gate's cell in every instance, of which only the one whose path (``%m``) names ``u_gate_search.u_icg`` checks. That path is the same in the RTL, in Yosys's flat netlist and in the synthesized and final netlists, while the cell changes. A count in a package fails the run unless exactly one instance checks. The check runs:

- in sign-off, as an ``[[extra_bench]]`` of all five configurations (the testbench, the check and a bind into ICGx1, runs workload, config and tlast), so the coverage and mutants items see it
- in ``make search-gate``, all 11 runs in the simulator on the RTL and on the build's synthesized and final netlists (only the final netlist for the ECO builds, which have no synthesis of their own); ``tests/search_gate/search_gate_net.py`` finds the gate's instance in the netlist, checks that it is a clock gate cell and writes the bind for that cell
- in CI, on the RTL after the base's and the derivative's bench items, and on each placed netlist after its scan shift, with the probe on the base's

It does not run in sign-off's gatesim, and it does not count at a release, where the main bench alone must catch 26 of 30. Sign-off's bench item does not run it either, so CI's bench items are followed by ``make search-gate-rtl``.

Failing and passing runs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run signoff/mimo_dec.toml --only mutants`` (seed 0), r63
     - 30 of 30; number 12 "caught, mimo_dec_tb.test=workload" (the extra bench); on the derivative by test=config
   * - the same with the first form of the check (hierarchical reference into ``dut``)
     - mutants item ERROR, the extra bench does not build on the flat netlist (r64's first trial, not kept)
   * - ``make search-gate-probe OUTLINE=compact``
     - the RTL with ``u_gate_search``'s enable tied to 1: 11 of 11 runs fail; the synthesized netlist with the gate's ENA tied to 1: 11 of 11 fail
   * - ``make search-gate`` on the five builds
     - see the table below

.. list-table:: make search-gate and search-gate-probe at 3c438ab, r64
   :header-rows: 1

   * - Build
     - Netlists, gate cell
     - Runs passing (RTL, netlists)
     - Probe
   * - 1g0 base
     - synthesized (ICGx1_ASAP7_75t_R), final (ICGx5_ASAP7_75t_L)
     - RTL, synthesized and final: 11 of 11 each
     - 11 of 11 fail on the RTL and on the synthesized netlist
   * - 1g1 base
     - synthesized (ICGx1_ASAP7_75t_R), final (ICGx2_ASAP7_75t_R)
     - RTL, synthesized and final: 11 of 11 each
     - 11 of 11 fail on the RTL and on the synthesized netlist
   * - 1g0 ECO 1
     - final (ICGx5_ASAP7_75t_L)
     - RTL and final: 11 of 11 each
     - 11 of 11 fail on the RTL and on the final netlist
   * - 1g1 ECO 1
     - final (ICGx2_ASAP7_75t_R)
     - RTL and final: 11 of 11 each
     - 11 of 11 fail on the RTL and on the final netlist
   * - derivative
     - synthesized (ICGx1_ASAP7_75t_R), final (ICGx4_ASAP7_75t_R)
     - RTL, synthesized and final: 11 of 11 each
     - 11 of 11 fail on the RTL and on the synthesized netlist

A passing run prints one line for each frame start, for example on the derivative's final netlist:

::

  search gate: checking the clock of mimo_dec_tb.dut.u_gate_search.u_icg.u_search_gate_check
  search gate: frame start at segment 0 beat 0, search clock ran 266 edges, stopped 9 edges before beat 0
  search gate: frame start at segment 0 beat 1024, search clock ran 305 edges, stopped 38 edges before beat 0
  search gate: frame start at segment 0 beat 2048, search clock ran 305 edges, stopped 9 edges before beat 0

(backpressure run, whose stalls lengthen the second and third searches), and the config run shows the frames with the search disabled:

::

  search gate: frame start at segment 0 beat 1024 with the search disabled, search clock stopped

The new bench in sign-off's other items
---------------------------------------

With the bench, cases and configurations of 3c438ab, ``signoff run CONFIG --only lock,design,bench -j 4`` passed on all five configurations (lock 2 of 2, design 14 of 14 with "11 runs (at most 12)" and no place where the bench reaches inside the design, bench 15 of 15), and the 11 runs took 0.76 s of simulation on the base (``rtl_simulation_s``). ``--only gatesim -j 4`` passed 22 of 22 on the 1g0 base, the 1g1 base and the derivative. On the two ECO configurations it passed the final netlist's 11 runs and stopped on the synthesized netlist, which the build folder of these runs does not hold (``files.synth: there is no file build/eco1/synth/mimo_dec.v``, and the same for ``build/1g1/eco1``), so that half of their gate-level runs did not run here.

Coverage (r65)
--------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before (run)
     - After, r65 at 3c438ab
   * - 1g0 base
     - lines 425 of 425, branches 195 of 197, 98.985% (at e1e3b96, ``bench_coverage_before``)
     - lines 425 of 425, branches 196 of 197, 99.492%
   * - derivative
     - lines 426 of 426, branches 197 of 199, 98.995% (r51)
     - lines 426 of 426, branches 198 of 199, 99.497%

The stalled searches of the backpressure run reach the branch of ``mdec_sequencer.sv:255`` where the search's read waits (``if (issue)`` false). One branch is not hit, in both configurations: the scan arm of the reset synchronizer, ``assign rst_n_out = scan_mode ? rst_n_in : stage2;`` (``mdec_reset_sync.sv:19``, cond_then). ``scan_mode`` is 1 only in shift mode, sign-off's ``[[inserted]]`` holds it at 0, and every functional run keeps it there. The scan shift check (``make scan-shift``) runs the netlist with ``scan_mode`` at 1 and both resets low, but it checks the chains, not when the reset acts.

What failed or went unchecked
-----------------------------

- Eleven survivors of seeds 1 to 4 have no test, as listed above, and none had a proof in these runs (see run r71 for the proofs since made).
- A check that FRAME_OFFSETS read within 32 core cycles of a core reset still shows the value before it was tried on three mutants and on a design without the status quiet guard, and failed on none of them; it was not kept.
- A lower bound on the status crossing's latency (one core and one ring cycle) was tried against mutant 103 of seed 4 and did not catch it; it was not kept.
- The first backpressure stall held the search for an even number of cycles and left mutant 92 of seed 1 alive in sign-off, though a copy of the RTL with a similar change failed under one seed of the bench's randomness.
- The check of the search clock gate does not run in sign-off's gatesim, and sign-off's release bar does not count it.
- The tied range bins add about 100 s to ``make cases`` (about 2 minutes in all), which CI runs. CI was not run from a clean clone after these changes, so its time against the 20 minutes allowed is an estimate.
- ECO 1's cases and bench patches were regenerated with the same hunks apart from the search case, and ``build/eco1_src`` was rebuilt from these commits; ECO 1's RTL and model patches are unchanged, and ``signoff lock`` passed.
