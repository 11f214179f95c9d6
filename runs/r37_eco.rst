R37: release 1.2, the ECO on release 1.1
=========================================

Run R37 took the routed databases of release 1.1 (run R36) through the
release 1.2 ECO at both levels and signed off both ECO configurations. It
ran in a clone of main whose build folder started from a copy of R36's two
level folders: the partition's sign-off at commit 4cbe5fe, the top's at
commit 0085908 (the partition's final DEF and GDS are the same at both). The layout scripts of release 1.1 are unchanged,
but the content stamps name the checkout's path, so make ran the stages of
release 1.1 again: the partition from its floorplan, the top from its clock
tree. Both final DEFs equal R36's byte for byte (``cmp``), which shows that
make still rebuilds release 1.1 as released.

The ECO stages then ran as ``make eco-quad eco-top CPUS=0-7 THREADS=8``,
in about 8 minutes for both levels, and the sign-off as ``make eco-signoff-quad``
and ``make eco-signoff-top`` with ``SIGNOFF_ARGS=--record``.

The patch
---------

The patch analysis compares the synthesized netlists of release 1.1 and of
the patched copy, proves each match of a new net to a net of the routed
database, and keeps only the logic in front of the registers and ports
whose function changed (``build/eco/LEVEL/patch_summary.txt``).

=================================  ======================================  =============================================
                                   partition                               top
=================================  ======================================  =============================================
registers changed                  8 (dump_request, binning, s1_bin,       26 (the stream's read, address and count,
                                   unbinned_tag, pending_flags[1:0],       state, bus request and SATURATED)
                                   hist_overflow, the QSTATUS read-back)
registers added                    2 (``u_regs.frozen_seen``,              6 (``u_search.e1_activated[3:0]``,
                                   ``u_regs.dump_held``), chain 1          ``u_search.freeze_age[1:0]``), chain 20
output ports changed               ``stat_flags[1]``                       none
cells of the patch                 30                                      101
goals from the patch               67 cells, 296 nets                      225 cells, 780 nets
=================================  ======================================  =============================================

The first analysis connected new gates straight to the ``dump_read`` input
port and removed its buffer, which the port then no longer fed. Every
digital port of the partition has a buffer as its only load, so the
analysis now takes a port's buffered net where one exists, and the buffer
stays.

Figures against R36
-------------------

===========================  ==============  ==============  ==============  ==============
figure                       partition R36   partition R37   top R36         top R37
===========================  ==============  ==============  ==============  ==============
verdict                      PASS, 29        PASS, 30        PASS, 30        PASS, 31
cells as placed              14,760          14,791          22,261          22,307
cells added                  --              52              --              109
cells removed                --              21              --              64
cells resized, moved         --              0, 0            --              0, 0
nets rerouted                --              157             --              315
setup slack (ns)             +0.419          +0.210          +0.400          +0.230
hold slack (ns)              +0.067          +0.067          +0.109          +0.103
power (mW)                   12.43           12.46           65.38           65.57
static IR drop               0.076%          0.076%          0.079%          0.079%
global-route overflow        0               0               0               0
router DRC, antenna          0, 0            0, 0            0, 0            0, 0
===========================  ==============  ==============  ==============  ==============

The sign-off counts the cells and nets against the start layout in its
frozen check (the flow's own report counts 110 cells added and 314 nets at
the top, against the sign-off's 109 and 315). Placement, pins, pin order, outline and ports are unchanged;
the clock tree differs only by the new registers and one new leaf buffer
in the partition (five at the top), where every leaf nearby already drove
eight sinks. The removed cells are the old logic that the patch left
without loads, and they stand in the configurations' exceptions.

Worst paths through the new cells
---------------------------------

In the flow's reports after routing (``build/eco/LEVEL/eco_report.txt``):

- Partition: ``fifo_clear_core`` to ``stat_flags[1]``, +0.074 ns at the slow
  corner in func_osc. It is a port-to-port path under the 40% input and
  40% output budgets, and the patch puts the hold terms of ``frozen`` on it.
  The sign-off's worst setup path of the partition reads +0.210 ns.
- Top: from ``u_search.freeze_age[0]``, +0.582 ns at the slow corner in
  func_osc, against +0.632 ns before the ECO. The stream's first read
  reaches the start decision through the partitions' ``dump_read`` to
  ``stat_flags[1]`` arcs.

New scenario cases on release 1.1
---------------------------------

Every new case pair was run once on the RTL of release 1.1, with the model
and tests of release 1.2, and fails there
(``runs/r37_cases_on_1_1.txt``). The same pairs pass on the patched RTL in
the sign-off's bench.

=========================================  ===================================================
pair                                       on release 1.1
=========================================  ===================================================
idle_read, idle_read_nav                   48 mismatches: the search result and words of the
                                           second dump, which adds what the first stream left
idle_mid, idle_mid_nav                     13 mismatches, the search results of both dumps
idle_last, idle_last_nav                   5 mismatches, search result and summed row
idle_replaced, idle_replaced_nav           38 mismatches: tags from inside the window binned
reset_window, reset_window_nav             44 mismatches: STATUS shows no dump pending,
                                           the search result, a SUM read refused
masked_overflow, masked_overflow_nav       4 mismatches: QSTATUS bit 0 reads 0, not 1
thaw_carried, thaw_carried_nav             2 mismatches: UNBINNED 0 against 0xda8
=========================================  ===================================================

The partition bench's ``markers`` run of release 1.2, which starts a
stream as the top does in the cycle in which a dark quadrant's first tag
arrives and watches ``frozen`` through it, fails on the RTL of release 1.1
in the event simulator (seed 6)::

    [125.141 us] markers after the first tag: frozen dropped 4 core cycles after the first tag
    [128.460 us] ERROR dump word 4: got 00000000 expected 00000001
    [128.477 us] ERROR dump word 6: got 00000000 expected 00010000
    BENCH FAIL (4 errors, stopped early)

and passes on the patched RTL in the sign-off's bench.

Found while the ECO was built
-----------------------------

- The amendment's first rule for replaced epochs, the replaced flags ORed
  into the new epoch with THAW winning, merges a first dump's THAW with a
  second dump's FREEZE in a masked quadrant that stays dark, and the second
  dump then never starts or bins inside its window. The specification now
  lets a new epoch with flags keep its own (design review R31), and the
  pair ``thaw_carried`` covers it. The model had the first rule, and the
  bench caught it on the patched RTL (UNBINNED 0xda8 against 0x5a8) before
  the model was mended.
- The hold of ``frozen`` first ended at the read of word 1023, which left it
  set after a dump that read the words in another order, as the partition
  bench's dumps do. It now lasts while the reads follow each other, cycle by
  cycle, and one cycle after the last.
- The sign-off's design check takes at most 12 bench runs, so the 19 runs
  of the scenario bench were grouped into 12.
- The top's first sign-off run stopped in its power and IR checks: the new
  registers' names held brackets that the database did not escape, so the
  extracted parasitics named them apart from the netlist. The patch now
  escapes them as the netlist reader does, and the second run is R37's.

Weaknesses found and left
-------------------------

- The model takes the ``frozen`` flag of a held quadrant that has popped a
  tag as unknown, since it cannot place the end of the stream in tag time;
  only the partition bench checks that the flag falls once the hold ends.
- ``silent_masked`` has a new expected search result in release 1.2, and
  fails on release 1.1: its quadrant 1, held since the first stream, bins
  nothing from its first tag until epoch 10.

Mutants, read again
-------------------

The partition's draw in R37 leaves 2, 14, 28, 31 and 92 (26 of 30, 86.7%;
control 19 of 20). None lies in logic that the patch changed, and their
reasons stand: 2 only adds reads of the low histogram macro whose data no
output uses, 14 needs 2^31 tags, 28 and 31 load counters that are 0 under
reset while the clock runs (run records R25 and R31), and 92 needs binning
off with no current epoch, which only a core reset gives. The top's draw leaves 4 and 8 (all modules; 26
of 30 by the design's own bench alone, 86.7%) and 104, 109 and 110
(control; 80.0% by the own bench alone, and 94 set aside by the sign-off's
rule). 4, 8 and 104 keep the reasons of run record R31 (``u_dll.floor_sum``
is written before any read and reloaded each DLL run, and bit 24 of a
DROPPED synchronizer needs 2^24 drops). 109 and 110 are new draws, read
against the patched RTL, with no test added. 109 drops the clear term of
the ingress FIFO's ``write_accept``: the pointers have a clear branch of
their own that wins in the same cycle, so a word stored during a clear is
never read, and ``pkt_in_ready`` is low through every clear. 110 holds
the bus's request condition true in the logic of ``cfg_addr`` alone, which
the quadrants read only with ``cfg_valid``, and that still needs a
request. The survivors 102 and 108 of R36 were not drawn. 108, frozen stuck at 1
in a quadrant's dump request, now differs from the block in a supported
case; whether the new pairs catch it was not checked.

Not run
-------

- One ``make signoff`` of the final commit from a clean checkout, which
  builds release 1.1 and the ECO and runs all four configurations (about
  3.5 hours here), was not run in the session's time. R37's build began
  from R36's level folders, release 1.1's sign-off is R36's (the same final
  DEFs), and the two ECO configurations ran one after the other: the
  partition at commit 4cbe5fe, the top at commit 0085908, after the fix of
  its new registers' names. The partition's layout, RTL copy and bench
  inputs did not change between the two commits (final DEF and GDS
  byte-identical), and the partition bench's stronger ``markers`` check of
  commit 92ad9e1 ran in the event simulator and in CI's bench check only.
  Both stand on the pending list as rows of the project's own.
- ``signoff run --release`` of ``ctr_top_eco`` was not run. ``signoff run --release`` of ``ctr_quad_eco``, on R37's build at commit
  92ad9e1: SIGNOFF PASS, 31 checks, mutants 26 of 30 and control mutants 19 of 20, survivors 2, 14, 28, 31 and 92.
- ``make eco-handoff`` on R37's build: every view read back, the largest timing difference 2.5 ps (limit 10 ps), after a fix of the read-back, which had found two sign-off inputs ending in ctr_top/final.def, the ECO's layout and its start (runs/r37_handoff_readback.txt).
