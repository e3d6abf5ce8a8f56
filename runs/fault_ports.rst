.. ============================================================================
.. fault_ports.rst
.. Protocol faults P2, P4 and P12 traced at the ports
.. ============================================================================

==============================================
Bench record: protocol faults at the ports
==============================================

1 Method
========

The specification (section 11) stated that the faults of rules P2, P4 and
P12 change nothing at the ports of ``sgdma_top``, and that the fault of P3
does. ``make fault-ports`` tests this in RTL simulation. Each patch of
``tests/faults`` is planted in a copy of the RTL as sign-off plants it, and
a second copy is left without a fault. In both copies every concurrent
assertion is given an action block that only prints, so a broken rule is
still reported but neither fails nor stops the run. The bench run that holds
the rule's case (end_abort for P2 and P3, tracker for P4 and P12) then runs
on both copies with the same seed and clock period.

A monitor bound into ``sgdma_top`` for this target only writes all 233 ports
at every rising core clock edge, from the first edge to the end of the run.
The bench drives inputs on the falling edge, so the rising edge sees what
the design and the bench take. The two traces are compared edge by edge and
the first differing port is reported. Two repeat rows trace a second copy
without a fault, to show that the simulation itself gives identical traces.
The P3 row must differ.

2 Results
=========

The table below gives the rows at seed 1. Race counts are the rounds that
met the race in the P2 or P12 sweep, in the copy without and with the
fault. Every bench run took 2 to 3 s, and the whole target 32 s.

================  =========  ======  =====  ========================  ========================================
Row               Run        Cycles  Races  Assertions reported       Traces
================  =========  ======  =====  ========================  ========================================
repeat_end_abort  end_abort  20133   1/1    none                      identical
repeat_tracker    tracker    32317   1/1    none                      identical
rule_p2           end_abort  20133   1/1    walk_drop_no_write x3,    identical
                                            walk_drop_last_error x3
rule_p12          tracker    32317   1/1    retire_serialized x1      identical
rule_p4           tracker    32317   n/a    retire_in_io x1           differ at cycle 23468, ``rp_rdata``
                                                                      (DONE_LOG read: 0x80000164 without the
                                                                      fault, 0x8000005A with it)
rule_p3           end_abort  20133   n/a    ack_after_walk x4         differ at cycle 7567, ``rp_rdata``
                                                                      (STATUS read: 0x0 without the fault,
                                                                      0x2 with it), bench fails
================  =========  ======  =====  ========================  ========================================

Seeds 2, 3 and 4 (``FAULT_PORTS_BUILD=build/fault_ports_seedN
BENCH_SEED=N``) gave the same outcome in every row, with one round meeting
each race. The first P4 difference was again the same pair of DONE_LOG
reads, at cycles 23746, 23657 and 23549.

The first form of the target expected P4 to leave the traces identical, as
the specification then stated, and failed on the rule_p4 row with exit 2.
That was the comparison's first failure on a real input. P4 now stands with
P3 among the rows that must differ, and ``make fault-ports`` passes all six
rows (32 s). The target is part of ``make test``.

3 Rule P4
=========

With the P4 fault, slice 2 sends the acknowledge of tag 90's end to the top
ahead of the tag's retire, so the end no longer waits for the retire. A
probe of the context manager's done-log write, run once and not kept,
showed the end's entry written at cycle 23307 instead of 23311, ahead of
the entry of tag 100's abort on slice 1 (cycle 23310 without the fault,
23311 with it). The retire then reaches the top for a tag that is no longer
valid and is ignored, which ``retire_in_io`` reports.

Firmware therefore reads the two entries in the other order: tag 90 first
(0x8000005A), then tag 100 with its aborted bit (0x80000164). The two reads
differ on ``rp_rdata`` for 54 cycles in all, and no other port differs over
the 32317 cycles of the run. The interface (section 8) leaves free the
order of done log entries of ends or aborts on different slices that
complete together, and the bench accepts both orders. No port check can
therefore reject the faulty design, and P4 is still caught only by the
RTL's assertions. The specification had stated that the P4 fault changes
nothing at the ports. It changes when its tag's end completes, and that
shows at the ports as the order of done log entries. Section 11 of the
specification now says so.

4 Not covered
=============

Only the tracker and end_abort runs were traced, at seeds 1 to 4, in
four-state RTL simulation. No netlist was traced. Each port is sampled once
a core clock cycle (7.4 ns). The register port and the test access port
change only at edges of their own clocks, at least 10 ns apart, so none of
their values is missed, but a glitch shorter than a core cycle would not
show.
