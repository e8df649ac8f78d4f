Runs r40 to r43: release 1.3 rebuilt, and the compact outline's trials
======================================================================

Release 1.3 rebuilt (r40)
-------------------------

Before any script changed for release 1.4, the four layouts of release 1.3 were rebuilt in a fresh clone of 8b2d843 (``make gds`` and ``make gds ECO=eco1`` at both grades, build folder empty). Each final DEF had the md5 of its record run:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
     - Record run
   * - 1g0 base
     - a94a726a871a4a6e7e5a73fded8b7e9f
     - r29
   * - 1g1 base
     - 8036a31965a7ea7d95765a9cad8d1a09
     - r30
   * - 1g0 ECO 1
     - c0153ea3be3dfef6df36b5af2a77d06c
     - r31
   * - 1g1 ECO 1
     - 23eb677a36d9d79693e33e7cb6a35f7d
     - r32

These layouts serve the hold split and the hold check's trace (findings D1 and D2) and the DRC draws (finding D6). After the outline table went into the scripts (f81f59b), ``make gds`` at 1g0 gave a94a726a... again.

Outline trials (r41 to r43)
---------------------------

All three trials use the die of the specification's section Compact outline, 236.79 x 189.81 um (44,945 um2, aspect 1.248, 64.7% starting utilization), the ECO 1 netlist and no spares yet. Each was laid out to GDS with ``make gds OUTLINE=compact`` and timed by sign-off's slack item (r41 also electrical, clocks and power).

.. list-table::
   :header-rows: 1

   * - Run
     - Pin channels
     - Ring allowance
     - Placement setup
     - Global route setup, overflow
     - Sign-off setup (SS)
     - Sign-off hold (FF)
   * - r41
     - 18 um
     - 16 ps
     - +29.8 ps
     - +26.5 ps, log not kept
     - +40.8 ps
     - +2.7 ps, shift mode
   * - r42
     - 18 um
     - 10 ps
     - +29.8 ps
     - +22.5 ps, 2 then 1 track
     - +37.8 ps
     - +8.8 ps (``ring_in_data[1]``), +9.0 ps register to register
   * - r43
     - 8 um
     - 10 ps
     - +36.3 ps
     - +27.1 ps, 5 then 1 track
     - +49.7 ps
     - +6.6 ps, register to register

Every trial routed without violations or antenna faults. r41's other figures: clock latency 0.257 ns (goal 0.330), skew 0.039 ns (goal 0.050), clock slew 31.6 ps, logic and clock power 26.55 mW (goal 27.5 mW), total 80.26 mW.

r41 missed hold in shift mode on the ring-to-core configuration copy (``u_config_cdc.hold_frame_last[3]`` to ``cfg_frame_last[3]``, +2.7 ps). The ring tree is aimed 10 ps ahead of the core tree at FF after routing, and the flow allows at the tree stage for extraction taking more off the core tree than off the ring tree. That allowance was 16 ps, measured on the first outline's long trunk. Here the trunk has one stage and extraction took 12.8 ps off the core tree and 3.0 ps off the ring tree (tree stage 172.0 and 142.9 ps, sign-off 159.2 and 139.9 ps at FF), so the ring tree ended 19 ps ahead. The allowance is now an entry of the outline table, 10 ps for the compact outline, and r42's crossings no longer appear among the worst holds.

In placement, r41's 18 um pin channels held no cells, as in release 1.3: the outer macros' read and write registers sit in the central strip with the data they serve. r43 narrows the channels to 8 um and gives the 20 um to the central strip, 81.3 um wide. Setup improved by 12 ps at sign-off and 4.6 ps at global route, and the central region became 71 by 41 um instead of 51 by 57 um. The 8 um channel carries the outer macros' pins up to M5 and M6 without violations.

r43's worst hold is a scan hop from ``u_cube_write.write_a_west[244]`` to ``u_cube.read_lanes[69]/SI`` (+6.6 ps), where the capture clock arrives 27 ps after the launch clock. This is the endpoint family of finding D2, where the layout's timer reads about 4 ps more slack than sign-off. It meets the 6 ps margin, by 0.6 ps.

The outline of r43 was frozen: it is routed, meets every timing item in the locked area and aspect goals, and stands as narrow goals in the derivative's configuration (die area 44,940 to 44,950 um2, aspect 1.24 to 1.26). The spare cells, flops included, and the hold margin follow on this outline.

Excerpts: ``r41_signoff_excerpt.txt``, ``r42_signoff_excerpt.txt``, ``r43_signoff_excerpt.txt``.
