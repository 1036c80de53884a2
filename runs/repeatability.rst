..
   ===========================================================================
   runs/repeatability.rst
   Repeatable flow: the varying stage, its cause and the two-build test
   ===========================================================================

=======================================
Repeatable flow and the routing stop
=======================================

1. Variation between builds
===========================

Runs 29 and 30, at commits that differ only in the touch-up after routing,
left the second repair pass 0.3 ns apart on core_clk, and a third build of
b805707 drew a third database (README, state of main). The stages of runs
29 and 30 up to detailed routing were compared with scripts/db_dump.tcl
(the dump that scripts/compare_builds.sh makes), which writes each database
as sorted text (instances with master, location,
orientation and status; nets with their pins, guides and wires) and lists
the database's own order of instances and nets separately.

==============  ===============  ===============  ==========================================
Stage           Content          Order            First difference
==============  ===============  ===============  ==========================================
1_synth.v       same             --               only the checkout path in source attributes
2 to 9          same             same
10_cts          same             differs          line 1,067: fanout13606 against fanout13607
11_cts_repair   same             differs          as 10_cts
12_grt_func     differs          differs          guides of net _00044_; 2,742 against 2,686
                                                  instance lines differ (antenna diodes,
                                                  repair buffers)
==============  ===============  ===============  ==========================================

The clock stage wrote the same cells and nets in another order, and the
global router, which takes nets in the database's order, then routed
differently: 12 overflow iterations in run 29 against 11 in run 30, and
3,583,641 against 3,579,069 um of wire. Everything after it differed.

Two clean checkouts of b805707, built side by side to global route at the
Makefile's thread counts (00:23 to 00:46 UTC, 25 December), came out the
same at every stage, content and order. The variation is therefore intermittent, which the stage tests below
explain.

2. Stage tests
==============

Each test ran the clock stage of b805707 (flow/scripts/cts.tcl) on run 30's
9_placed.odb, twice, and compared the dumps.

=============================  ===========  ===========  =================================
Condition                      Content      Order        Reading
=============================  ===========  ===========  =================================
4 threads, as in the flow      same         differs      varies from run to run
1 thread                       same         differs      not a race between threads
4 threads under setarch -R     same         same         follows the address layout
=============================  ===========  ===========  =================================

Across the conditions the content differed as well: the runs under
setarch -R gave two fanout buffers other loads and three buffers other
places than the runs with randomization, so the order reaches the content
within the stage too.

Address-space randomization decides the result, so the stage iterates over
something ordered by address. The project's scripts were searched for the
known sources: Tcl arrays read in hash order (none are iterated; the arrays
of clock_balance.tcl are keyed by net id and only looked up), dicts (read in
insertion order, which follows the database), sorts whose keys tie (every
sort of the flow is stable and sorts lists built in database order), Python
sets (no flow stage writes from one) and decisions on elapsed time (eco.tcl
only prints it). One sort remained. cts.tcl removed the buffers behind the
link registers with::

    foreach buffer [lsort -unique $stale_buffers] {

over a list of odb handles, whose text is the object's address. The buffers
were therefore deleted in address order, the freed instance and net ids
went to the cells that the stage makes afterwards in that order, and the
repair and the routers took them in id order.

The stage now collects the buffers' names, sorts those and finds each
instance by name (commit a02b38c). Two runs of the fixed stage on the same
input, from checkouts at different paths with address randomization on,
wrote byte-identical databases.

The global routing stage was tested the same way on run 30's
11_cts_repair.odb (pin access and global route, 4 threads): two runs from
one path, one from another path and one under setarch -R gave the same
guides (3,582,374 um of wire in each).

3. Routing stop
===============

Detailed routing (flow/scripts/detail_route.tcl) and every routing round of
the repair after routing (flow/scripts/eco.tcl) now read the router's
violation report and end the session with an error when a marker is left,
printing the count and the first markers (flow/scripts/route_stop.tcl). A
missing report or a line that belongs to no marker stops the stage too.

The stop was seen to fail once on a real case. Detailed routing of run 28's
12_grt.odb, which has no Metal5 bands along the SRAM edges, with the new
script (8 threads, 00:47 to 00:59 UTC, 25 December)::

    FIGURE detail_route: the detailed router left 4 violations
    ROUTE STOP detail_route: the detailed router ended with 4 violations (.../13_route_drc.rpt):
    violation type: Short
            srcs: net:u_core.u_weight_store.read_data_1\[53\] net:VSS
            bbox = (2923.1000, 1094.3750) - (2923.3000, 1098.5400) on Layer Metal4

The session exited with status 1, and make would stop at 13_route. The four
markers are those of run 28, so the detailed router repeated run 28's
result on the same input. On a clean routing the same code printed 0
violations and went on (run 30's empty report), and a missing report and a
report with a foreign line stopped it.

4. Two builds of a02b38c
========================

Two clean checkouts of a02b38c were built side by side with ``make
signoff`` (00:37 to 00:53 UTC, 25 December). Both were the same at every
stage up to the repair after the clock tree (scripts/compare_builds.sh,
content and order), and both stopped in global routing at the same point
of the hold repair, on the same net::

    [ERROR GRT-0183] Net u_core.u_corner_turn.u_slice_7.lane_mask\[0\]: heap underflow during 3D maze routing.
    Error: global_route.tcl, 63 GRT-0183

The net is a scan connection from a register below the slice 7 SRAM
(y = 677 um) to the scan input of a weight register above the SRAM row
(y = 1,112 um). The resizer reroutes every net it changes with the global
router's incremental maze, and on this net the maze found no path within
its search region and gave up (a fault of the installed router; newer
versions restore the old route and go on). The hold repair at global
route (global_route.tcl and shift_hold.tcl) now writes the global routes'
parasitics to a file, reads them back as annotated parasitics and repairs
on those inside an incremental routing session, as the repair after
routing does, so that the resizer estimates its new nets from placement
and the router sees them only after legalization (a86d0cd). A first
version repaired before the incremental session was opened, and the
legalizer then crashed in the router's callback on a net that the router
did not know (signal 11 in grt::GlobalRouter::addDirtyNet).

5. Two builds of 65d2fb7
========================

Runs 32 and 33 are ``make signoff`` from two clean checkouts of 65d2fb7,
in two folders, side by side with a third build at
the Makefile's thread counts (01:48 to 03:44 UTC, 25 December). On run 31's
11_cts_repair.odb the global routing stage of a86d0cd had first ended
normally: 473 hold endpoints found and 53 hold buffers put in at global
route, and 9 endpoints and 3 buffers in the shift session.

scripts/compare_builds.sh on the two build folders (04:00 UTC):

===================================  ========  ========
Stage                                Content   Order
===================================  ========  ========
1_synth.v, 1_synth.sdc               same      --
2_floorplan to 9_placed (8 stages)   same      same
10_cts to 12_grt (5 stages)          same      same
13_route                             same      same
14_eco to 16_eco (9 stages)          same      same
final                                same      same
===================================  ========  ========

The final databases are equal to the byte, and so are 13_route.odb and
every stage before it. The GDS files differ in 1,172 bytes, all in the
dates of their library and structure records, and KLayout's strmcmp found
the layouts equal. Sign-off's report.json agreed in every one of its 271
items and in 89 of its 90 figures, the one apart being the RTL
simulation's run time; runs/signoff.csv, which each run wrote with
``--record``, came out the same. The own checks printed the same figures
(clock trees, IR drop, analog rail, utilization, scan and reset
simulations). The flow is therefore repeatable from a clean checkout at
the Makefile's thread counts. It was not tested at other thread counts,
where the detailed router and the placer may divide their work
differently.
