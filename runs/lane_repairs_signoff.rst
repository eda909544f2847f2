Repairs of the lane's classification, timeout scan and time-base hold
======================================================================

Three faults broke rules of the Interface document with legal input. Each got
a testbench case that failed on the frozen RTL, the RTL was mended (commit
``fc84915``), and all five levels were laid out once more and signed off.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On the frozen RTL
     - Cause and mend
   * - A segment before ``expected`` that lay modularly past the tail's end
       was appended, and every later segment at ``expected`` behind it
     - ``overlap``, cases 1a and 1b of ``half_space_cases``
     - The close released x+500, x+2^31, x and x+10 (1a), and x+2^31-16,
       x-16 and x (1b)
     - The append test came before the duplicate tests and did not ask for a
       segment after ``expected``. An append now needs it, and the duplicate
       tests apply only to segments at or before ``expected``.
   * - A segment after ``expected`` that runs past ``expected + 2^31`` was
       held whole
     - ``overlap``, case 1c
     - All 16 bytes held, the in-order segment held behind them
     - Such a segment is the only one after ``expected`` that the duplicate
       test takes. It is now cut there for a first entry, an append and a
       walk.
   * - The timeout scan joined two limits in one decision
     - ``timeout_all_lanes``, ``timeout_against_time_now`` and
       ``timeout_writes_without_step``
     - TIMEOUT releases one step after the timer (22 cycles after the step)
       and with no step (about 16 cycles after a TIMEOUT write)
     - The limit's wrap and enable were taken a cycle after the compares.
       They are now registered with them.
   * - A reset-state flag two core cycles behind the Gray bits stepped
       ``time_now``
     - ``make timebase-check``
     - ``time_now`` 0, 0 and 1 for the flag 0, 1 and 2 edges late
     - The hold started a stage after the flag's synchronizer. It now starts
       from the synchronized flag.

Excerpts of the frozen RTL's failures::

  BENCH FAIL cycle 1249: slot 980 release 0: expected kind 0 IN_ORDER keep 0 slot 980 seq b7100e76 count 10 ...,
    seen kind 0 CLOSE keep 0 slot 980 seq b710106a count 16 ...
  BENCH FAIL cycle 84757: slot 120: TIMEOUT release before the timer allows (timer loaded at cycle 83764, 1 steps since, TIMEOUT 3)
  BENCH FAIL cycle 95997: slot 94: TIMEOUT release before the timer allows (timer loaded at cycle 94256, 0 steps since, TIMEOUT 3)
  timebase: FAIL, entry skew 2, exit skew 0: time_now moved from 0000000000000000 to 0001000100010001 at core edge 549

The walker compares entries with the segment's stop only. With the stop at
most ``expected + 2^31`` and every entry after ``expected``, its signed
compares are exact, so it did not change. ``make trace-check`` matched the
frozen RTL's cycle trace (12,716 lines), so the trace was not recorded again.
The reference model now cuts a segment at ``expected + 2^31`` and pairs each
``TIMEOUT`` value only with the steps made while it was in force.

Layout
------

The layout is a new run of main, not an ECO: the routed databases of release
1.0.1 were not kept, and main's flow had changed since (lane clock-gate
balance, SRAM clocks a level early, inferred clock gates in the lane, the
top's split clock tree and held port nets). One ``make layout-all`` built all
five levels from the committed files. The manager's inputs did not change, and
its figures equal those measured on commit ``051784e``. Each stage took
seconds to two and a half minutes on this machine.

Sign-off
--------

One ``make signoff RECORD=1`` at commit ``4361873`` (eight jobs) signed off
each level alone, wrote ``runs/signoff.csv``, and ran the own checks of both
revisions, in 2 h 43 min. The tops' ``drc`` took 3,398 s and 3,317 s. The lines that it ended each level with::

  SIGNOFF PASS tre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tre_cellmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tre_cellmgr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tre_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat_timing              PASS     50 s  flat-timing: PASS (worst setup 68.7 ps, hold 8.5 ps) in 48 s
  flat_timing_eco          PASS     52 s  flat-timing: PASS (worst setup 40.2 ps, hold 6.8 ps) in 50 s
  signoff: every level of both revisions and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Commit ``051784e`` (timing and power only)
     - Commit ``4361873``
   * - Setup at SS, lane / manager / top
     - +66.8 / +134.4 / +97.6 ps
     - +71.8 / +139.8 / +105.0 ps
     - +77.6 / +139.8 / +130.0 ps
   * - Hold, lane / manager / top
     - +13.8 / +16.0 / +12.0 ps
     - +15.8 / +17.0 / +6.6 ps
     - +13.1 / +17.0 / +6.7 ps
   * - ECO manager / ECO top, setup and hold
     - +72.7 / +15.3, +97.6 / +12.0 ps
     - +60.5 / +17.0, +105.0 / +6.6 ps
     - +60.5 / +17.0, +130.0 / +6.7 ps
   * - Flat timing, base and ECO, setup / hold
     - +70.3 / +10.7, +42.3 / +10.7 ps
     - +65.7 / +10.2, +40.2 / +10.2 ps
     - +68.7 / +8.5, +40.2 / +6.8 ps
   * - Lane clock skew / port skew / latency (SS)
     - 44.3 / 20.0 / 226.8 ps
     - 25.8 / 8.9 / 242.1 ps
     - 51.2 / 30.6 / 247.5 ps
   * - Top clock skew / port skew / latency (SS)
     - 91.2 / 46.3 / 404.5 ps
     - 42.8 / 15.3 / 410.3 ps
     - 35.1 / 13.4 / 388.5 ps
   * - Hold cells, lane / manager / top / engine
     - 2,427 / 176 / 2,402 / 12,286
     - 979 / 233 / 473 / 4,622
     - 1,060 / 233 / 671 / 5,144
   * - Placed cells, lane / manager / top / engine
     - 21,702 / 6,601 / 23,871 / 117,280
     - 20,222 / 6,679 / 22,069 / 109,636
     - 20,090 / 6,679 / 22,432 / 109,471
   * - Logic power, lane / manager / top / engine
     - 2.215 / 1.479 / 7.094 / 17.43 mW
     - 2.178 / 1.489 / 7.309 / 17.51 mW
     - 2.038 / 1.489 / 7.224 / 16.87 mW
   * - Mutants caught, all / control: lane, manager, top
     - 100 / 95, 96.7 / 95, 100 / 90%
     - not run
     - 100 / 95, 96.7 / 95, 100 / 90%

Hold cells come from ``make hold-cells`` and logic power (clock, sequential
and combinational power, leakage included) from the sign-off's power groups,
as in run record Logic power and clock-gating gaps.

The lane's inferred clock gates take 0.14 mW from each lane, as measured
before on a lane build of their own, and with the top's tree balanced on these
lanes the engine's logic power is below release 1.0's. The top's clock now
meets release 1.1's targets of 40 ps skew, 21 ps port skew and 404 ps
latency.

The lane's clock skew rose to 51.2 ps. After its tree the flow reported a
spread of 49.1 ps at SS (230.8 to 279.9 ps) among all registers, while its
gate balance left every gate within -5.6 to +14.6 ps of the tree's own
registers. The earliest sinks are walker 1's start-gated registers (231 ps),
the latest the free list's ungated registers (282 ps), so the spread is the
tree builder's own among its leaves, not a gate branch. Sign-off sets no
bound on it, and the port skew of 30.6 ps is within its 53.3 ps. It was not
worked on, since the repairs asked for no other change, and it stands in
``signoff/pending``.

Not run: a release run (``make signoff RELEASE=1``), which fails on any open
item of ``signoff/pending``; the hand-off check against these views
(``make handoff-check``).
