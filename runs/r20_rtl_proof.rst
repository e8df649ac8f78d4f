Run r20: a full proof of the RTL comparison at the search's squarers
=====================================================================

The search forms I^2 + Q^2 of each TX from the registers ``u_search.own`` into ``u_search.power``, 40 bits per TX, and this path is the block's worst register-to-register path at both speed grades. Sign-off's ``rtl`` check proves the final netlist against the RTL, and what it cannot decide it runs over 64 random runs of 20,000 cycles instead. In release 1.1 (r15, 419.6 s) and again on both speed grades of d42254d (r20a), 140 of its 27,999 compare points were left to random cycles. They are the next states of ``u_search.power[0..3][5..39]``, 35 bits of each TX. The check's note names ``power[0][10]`` first only because it sorts the names as text, and bits 0 to 4 are proved.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - What ran
     - Final DEF md5 (1g0, 1g1)
   * - r20a
     - d42254d, the products in the RTL
     - ``make gds`` at 1g0 and 1g1, ``signoff run ... --only rtl`` on each, ``--only power`` at 1g0, the equivalence job (``make equiv-run``) on the 1g0 final netlist, and the same job without its hints
     - 0e78819ee00cc53d937ef5cb564eda7a, ca5092a265b802b3ad920aa492992d34
   * - r20b
     - f9d8dd2, the squarers written in gates
     - ``make gds`` at 1g0 and 1g1, ``--only rtl`` on each, ``--only lock,design,bench,coverage,mutants,gatesim``, ``--only size,equiv,structure`` and ``--only power`` at 1g0, ``make test``, ``make equiv-final`` at 1g0
     - a490eb47d3fdc3b346ba240d43bce9f9, 89056204f2dd4b4f73713ed539adb930

Every sign-off run used the grade's configuration as committed (``signoff/mimo_dec.toml``, ``signoff/mimo_dec_1g1.toml``), which reads the layout from the checkout's own build folder. The machine was shared, so the check times vary by up to about 20 s. An earlier r20b run of the same netlists took 57.6 s at 1g0 and 82 s at 1g1.

Cause
-----

The check reads the RTL with its own synthesis, in which the two ``$signed(x) * $signed(x)`` and their sum become one multiply-add: a row of AND gates for every bit of the multiplier, a tree of full adders and one adder. Synthesis builds the same operator in another form. Its estimate report lists each TX's operator as a 40-bit sum of two 20 x 20 products in radix-4 digits, built whole for speed, and the worst path runs through the digit selection (AO222 cells) into the adder tree. A radix-4 row holds a multiple of the operand that three of its bits choose, so no inner node of one tree equals a node of the other. The check first merges the nodes that it finds equal and then gives each remaining output to a SAT solver with a limit of 3,000 conflicts (its script in r20a). With nothing to merge, every bit of the sum is a whole squarer's equivalence from the inputs, and above the lowest five bits the solver runs out of conflicts.

A synthesis setting has no hold on this. The synthesis manual (section Arithmetic) states that no option picks the form of a product, since the clock, the price of time and the library decide it, and even with AND rows the synthesized tree would not be the check's.

The project's own equivalence job proves the netlist by another route. On the 1g0 final netlist of r20a it ended EQUIVALENT in 14.5 s, through the stage netlists that synthesis writes, which lead from the RTL to the gates in small steps and which the job takes as hints. Its claim covers the 583 outputs and the 2,136 macro inputs with the registers free (not paired), so it gives no verdict per register, and the power registers are proved only as far as they reach the outputs. The same job without the hints had no answer when its budget ran out after 494 s, still looking for a relation between the registers behind the clock gates, so that run tells nothing about the squarers.

The change
----------

We took the RTL route. The new module ``mdec_square_sum`` computes I^2 + Q^2 of one TX to the bit, as the two products and their sum did, and writes the whole operator out. Each cross product x[i] & x[j] appears once at twice its weight, the products with the sign bit are inverted ANDs whose constants fold into one bit (2^21 for both squares, modulo 2^40), and x[i] itself stands on the diagonal. The 22 rows that this gives go through seven levels of carry-save adders written as XOR and majority gates (22, 15, 10, 7, 5, 4, 3 and 2 rows), and one ``+`` adds the last two rows. Synthesis does not read adders that are written in gates back into arithmetic, so the netlist keeps the tree. Its estimate report now shows four 32-bit sums of two rows where the four products were. The check can then merge the tree node by node and is left with a two-row adder, which it proves bit by bit. Folding the cross products halves the partial products of a plain 20 x 20 product, so the tree has about as many rows as the radix-4 form.

A simulation of the module alone against the two products (all 2^20 values of I, each with Q its complement, then 951,424 random pairs) found no difference before the layouts were built. Both proofs below cover the whole design.

Results
-------

Sign-off's check on the layout of r20a at 1g0, and on that of r20b:

::

    r20a  PASS  rtl          7 of 7 items passed, 276 s
                  note: not a full proof: 140 of 27999 compare points rest on 20000 random cycles
                  (u_search.power[0][10], u_search.power[0][11], u_search.power[0][12] and 137 more)
    r20b  PASS  rtl          6 of 6 items passed, 79 s
          registers: 8428 of 8428 registers' next states proved equal to the RTL

The item ``random`` is gone because nothing is left for it. The flow's summary of the r20b layout at 1g1:

::

    setup WNS (slow)      -2.2 ps
    setup TNS (slow)      -4.9 ps
    hold WNS (fast)        5.5 ps

Slacks are in ps. Synthesis slacks are those of its own report, with ideal clocks and before any repair, and layout slacks are the flow's final reports (``build/final/summary.rpt`` and ``build/1g1/final/summary.rpt``). The squarer path is the worst path into ``u_search.power``, timed in a session of the layout tool on the final database with its parasitics. In all four layouts it is the worst register-to-register path.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1g0, r20a
     - 1g0, r20b
     - 1g1, r20a
     - 1g1, r20b
   * - Compare points on random cycles
     - 140 of 27,999
     - 0
     - 140 of 27,999
     - 0
   * - Registers proved
     - 8,288 of 8,428
     - 8,428 of 8,428
     - 8,288 of 8,428
     - 8,428 of 8,428
   * - Time of the check
     - 275.6 s
     - 78.9 s
     - 311.0 s
     - 70.9 s
   * - Synthesized cells
     - 35,058
     - 37,664 (+7.4%)
     - 36,737
     - 39,217 (+6.8%)
   * - Synthesized area (um2)
     - 27,218.4
     - 27,494.6 (+1.0%)
     - 27,395.9
     - 27,649.1 (+0.9%)
   * - Synthesis worst slack
     - -93.3 (``u_search.power``)
     - -122.0 (``u_scale.rows_out``), search -110.1
     - -67.1 (``u_search.power``)
     - -171.0 (``u_scale.rows_out``), search not among the 20 worst
   * - Synthesis total negative slack
     - -6,724.9
     - -30,909.0
     - -3,940.8
     - -55,262.5
   * - Layout setup WNS, SS
     - +33.2
     - +32.9
     - +1.0 (ingress ports)
     - -2.2 (ingress ports, 5 endpoints)
   * - Squarer path, SS
     - +33.2
     - +32.9
     - +11.4
     - +10.0
   * - Layout hold WNS, FF
     - +5.2
     - +7.8
     - +9.7
     - +5.5
   * - Placed cells (taps and fillers aside)
     - 43,982
     - 46,746
     - 46,336
     - 49,350
   * - Design area (um2)
     - 29,108
     - 29,443 (+1.2%)
     - 29,360
     - 29,684 (+1.1%)
   * - Logic and clock power, workload at TT
     - 25.77 mW
     - 26.23 mW
     - not run
     - not run

At 1g0 the layout keeps its timing, and the squarer path stays the worst at +32.9 ps. At 1g1 the squarer path keeps +10.0 ps, but five ingress port paths (``s2_axis_tdata`` and ``s3_axis_tdata`` into ``u_ingress2`` and ``u_ingress3``) miss by up to 2.2 ps. They already had only +1.0 ps in r20a, and both layouts fill them with hold buffers after the 650 ps input budget, so the 3,014 extra cells moved them without touching them. The synthesis report's worse worst slack comes from the select of ``u_sequencer.shift`` into ``u_scale``, an inverter loading 103 pins before repair. Neither module changed in the RTL, and the layouts repair that path.

The other checks of r20b passed. ``make test`` ran the model tests, the vectors check, the 11 bench runs, the four-state reset, the latency check and the SRAM model check. Sign-off passed lock, design, bench (15 of 15), coverage (lines 100%, 425 of 425; branches 98.985%, 195 of 197), gatesim (22 of 22), size, equiv and structure, and the project's equivalence job (``make equiv-final``) ended EQUIVALENT in 13.8 s by the same route as in r20a. Logic and clock power on the workload is sign-off's total less the SRAMs, 26.23 mW against the release 1.1 goal of 27.5 mW.

Mutants and the new survivor
----------------------------

The RTL of r20b draws another 30 mutants, and 28 were caught (93.3%, at least 85 needed; control 20 of 20), against 29 of 30 in r15. The new survivor is

::

    survivor 11 (all): rtl/mdec_search.sv:62: u_search.g_power[3].u_square_sum.in_q[9] stuck at 1

The same fault, planted by hand in the products of d42254d (bit 9 of TX 3's Q word forced to 1 at the square), passed all 11 bench runs as well. So the bench's search cases could never see it, and the new draw only found it. The testbench and its cases are held by sign-off's lock, so this stays a listed weakness of the bench. The design was not changed for it.

What was not checked
--------------------

- The whole sign-off was not run on either r20b layout. Slack, clocks, electrical, the constraints' checks, IR drop, DRC, LVS, the faults and the record check are open, and ``--release`` has not been run on the new RTL.
- The 1g1 layout of r20b misses setup by 2.2 ps at the ingress ports, and no repair or rebuild was tried. The port paths' margin at 1g1 needs closing before the change can be taken at that grade.
- Power was measured at 1g0 only, and the views, the hold check and the scan shift were not rebuilt on the new layouts.
- The equivalence job without hints was run on r20a only. It had no answer there, for reasons that lie outside the squarers.
