Run r18: release 1.1 timed at 1.1 GHz, and the first layouts of grade 1g1
==========================================================================

Speed grade 1g1 is the same block at a core period of 0.909 ns, in the same outline and with the same port budgets in time: the ingress keeps 650 ps outside, so only 259 ps of the period stay inside the block, and the egress keeps 400 ps. Before changing anything we timed the release 1.1 layout (DEF md5 32850633...) under the 1g1 constraints, classed every failing endpoint by cause, and then built a 1g1 layout with the flow as it stood.

What was run
------------

* r18: ``signoff run`` with the 1g1 configuration pointed at release 1.1's layout (a scratch copy of ``signoff/mimo_dec_1g1.toml`` with ``build = "build"``), ``--only slack,clocks,electrical,constrained,exceptions,sdc``, at commit fc85ee5's constraints without the crossing bounds of beb72df.
* The classes come from ``runs/setup_classes.py`` on the run's endpoint table (``timing/func/SS/sta.tsv``); the path details from ``make setup-paths`` (``flow/path_report.tcl``) on release 1.1's database and the flow's own extraction, with the endpoints of ``runs/r18_endpoints.txt``. The flow's extraction reads these paths 4 to 10 ps worse than sign-off does.
* t1: ``make gds GRADE=1g1`` at beb72df (RTL, flow and floorplan of release 1.1; synthesis and repair now aim at 0.909 ns), then ``signoff run signoff/mimo_dec_1g1.toml --only slack,clocks,electrical,constrained,exceptions,sdc``.
* t2: as t1, with SLVT loaded in every layout stage so that repair could swap to it (a scratch setting, not committed).

Release 1.1 at 0.909 ns
-----------------------

r18: 473 of 19,822 setup endpoints miss at SS; one misses at TT and FF. Hold, electrical, clocks, constrained, exceptions and sdc pass. The classes, beside the same endpoints in release 1.1's own sign-off run r15 at 1.0 ns, counted below 91 ps (the 91 ps that 0.909 ns takes away):

.. list-table::
   :header-rows: 1

   * - Class
     - r15 at 1.0 ns: endpoints under 91 ps, worst slack (ps)
     - r18 at 0.909 ns: endpoints under 0, worst slack (ps)
   * - search energy, ``u_search.own`` to ``u_search.power`` (the squares)
     - 64, +41.9
     - 64, -49.1
   * - search energy, ``u_search.power`` to ``u_search.energy`` (the sum over RX)
     - 5, +59.3
     - 5, -31.7
   * - search clock-gate enable, ``u_search.energy_xcvr`` to a gate's ENA
     - 1, +83.8
     - 1, -7
   * - rotation into the butterflies, ``u_rotate.lanes_out`` to ``u_fwht.stage``
     - 86, +45.6
     - 86, -45.4
   * - butterflies among themselves, ``u_fwht.stage`` to ``u_fwht.rows_out``
     - 86, +45.8
     - 86, -45.2
   * - ingress data ports, ``s*_axis_tdata/tvalid/tlast`` to the port registers
     - 229, +54.7
     - 229, -36.3
   * - scan chain 0 between ``clk`` and ``ring_clk`` (see below)
     - 0
     - 2, -301.5

This confirms the starting figure of 471 endpoints under 91 ps; the 69 of the search's energy path are the 64 squares and the 5 sums over RX. Beyond those classes the new period changes:

* The ``tready`` outputs: 650 ps outside leave 259 ps inside, and ``s3_axis_tready`` has +27.1 ps at SS (its register sits 67 um from the pin, behind four LVT cells).
* The bounds of one core period (``set_max_delay`` with ``-ignore_clock_latency``) now bound at 909 ps: the reset pin into its synchronizer and the configuration crossings into the core keep over 600 ps.
* Two paths between ``clk`` and ``ring_clk`` that had no crossing bound: ``scan_in[0]`` into ``u_ring_node.ring_out_data[16]/SI`` (chain 0 starts in the ring domain; -301.5 ps at SS, -252.5 at TT, -225.1 at FF) and ``scan_lockup_0/Q`` into ``u_cube.read_lanes[31]/SI`` (-50.2 ps at SS). At 1.0 ns the clocks share an edge every core cycle and these paths had a whole period; at 0.909 ns eleven core cycles end 1 ps before the ring edge, so the timer gives them about 1 ps. Sign-off's ``constrained`` check passed them as timed. Only functional mode times them (``scan_en`` is 0, so the scan inputs are never selected); shift mode times them as one clock.

Causes, from the paths
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path (flow extraction)
     - Cause
   * - search squares
     - 26 cells, all LVT; nets under 6 um; launch clock 335 ps, capture 279 ps after the edge (different leaf buffers behind the search's clock gate, 38 ps of it given back as common path); endpoint an RVT SDFHx2 with 34 ps setup
     - logic depth: a 20-bit signed square as partial products, a tree of FAx1 and a carry chain, built for 1.0 ns
   * - rotation into butterflies
     - 23 cells (19 LVT, 4 RVT), nets under 5 um; a ripple of FAx1 and MAJx2 over 18 bits
     - two butterfly levels written as adds, which synthesis built as ripple chains while 1.0 ns allowed them
   * - butterflies
     - 22 cells, all LVT, nets under 3 um; a MAJx2 ripple over 20 bits
     - as above
   * - ingress ports
     - port buffer (RVT BUFx4) at the pin, a 12.6 um wire, then four RVT hold buffers in front of the register; FF hold slack 38.5 ps
     - hold padding beyond need: every ingress port had at least 18 ps (median 25 ps) of FF hold slack, and each ps of FF padding costs about 2.4 ps at SS. Setup slack at SS plus 2.4 times FF hold slack is at least 55 ps on every port, so the window holds if hold is padded to its margin and no further
   * - scan chain 0 between the clocks
     - see above
     - no crossing bound on two scan paths between asynchronous clocks

The plan, in the order of the levers: first a layout made for 0.909 ns with nothing else changed (synthesis builds its adders by the time it has, and hold repair at 0.909 ns pads the ingress inside the window because it keeps setup); the crossing bounds for the two scan paths (beb72df); then SLVT on the critical cells within the 28% share; then retiming the squares across ``u_search.own`` by splitting each 20-bit square into 10-bit parts, as the reference document's section "The lab: move the cut" does for a multiply; a pipeline stage only if retiming could not do it.

The first 1g1 layouts
---------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells
     - Flow's setup WNS after routing (ps)
     - Sign-off setup / hold (ps)
     - SLVT cells
     - ``clock_latency_ns`` / ``clock_skew_ns``
   * - release 1.1 at 0.909 ns (r18)
     - 35,050
     - -
     - -301.5 / +9.7
     - 0
     - -
   * - t1, flow unchanged, 0.909 ns
     - 36,737
     - +1.0
     - +8.7 / +8.9
     - 0
     - 0.297 / 0.035
   * - t2, SLVT free to repair
     - 36,737
     - -2.3
     - not run
     - 3,451 (7.4%)
     - -

t1 meets every timing item of sign-off in both modes at SS, TT and FF. Synthesis at 0.909 ns added 1,687 cells (the adders of the decode stages built wider), and hold repair padded the ingress only to its margin: in t1 the ingress's FF hold slack is 11.3 ps at least and 16.1 ps on the median (r15: 18.3 and 25.3), and its worst setup slack +8.7 ps on ``s2_axis_tdata[4]``, the worst of the layout. Under 30 ps of setup slack t1 has 484 ingress endpoints and 29 of the search's squares (worst +19.5 ps); the rotation and butterflies have more than 30 ps.

t2 came out worse in the flow's own timer (-2.3 ps) with 7.4% SLVT cells and their leakage, so SLVT was not taken, nor the retiming: neither was needed. No RTL changed. The grades differ in the core period alone, which the functional constraints take from ``GRADE``; no floorplan or tree setting differs.

The 1g0 grade was laid out again too, since the constraints gained the crossing bounds: its layout t1 has +41.3 ps of setup, +8.7 ps of hold, ``clock_latency_ns`` 0.292 and ``clock_skew_ns`` 0.037 (release 1.1, r15: +41.9, +9.7, 0.313, 0.042).

Afterwards
----------

The layouts of release 1.2 are not t1. The RTL changed afterwards for a full proof of sign-off's RTL comparison (record "Run r20"), which added 2,500 cells, and the 1g1 layout of that RTL missed setup by 2.5 ps at SS on six ingress ports, each with over 25 ps of FF hold: the same over-padding, now on paths that had no setup to spare. Against sign-off, the route stage's estimate had put those ports' hold 5.0 to 11.9 ps lower than extraction did, over all 520 ingress ports, because it placed the port registers' clock later against the mean arrival. The route stage therefore trims the padding on extracted wires after detailed routing: an ingress path under 10 ps of setup slack loses the hold buffer nearest its register where 5 ps of hold slack remain (195 buffers at 1g1, none at 1g0). The release layouts are those of runs r21 (1g0) and r22 (1g1).

Not checked here
----------------

Goals, power, the project's own checks and the rest of sign-off on t1 come with the whole runs of release 1.2. The path details use the flow's extraction, not sign-off's. Metal layers of the path wires were not reported; no net on these paths is longer than 13 um except the ``tready`` output's 67 um. The TT and FF corners were classed only for the scan paths, the only misses there.
