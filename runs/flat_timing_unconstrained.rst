Unconstrained endpoints in flat timing
======================================

The flat timing sessions across the three levels reported two unconstrained
endpoints, and the script passed them. With ``check_setup -verbose`` they are
the first stages of the two reset synchronizers::

  Warning: There are 2 unconstrained endpoints.
    u_core_reset_sync.u_sync.stage1$_DFF_P_/D
    u_timebase.u_tb_reset_sync.u_sync.stage1$_DFF_P_/D

In ``func`` mode the top's constraints bound the wire from ``rst_n`` and
``tb_rst_n`` to these stages with ``set_max_delay -ignore_clock_latency`` of one
core period, and take hold off them. The two ports had no input delay in that
mode, so the timer started no path at them, and the bound timed nothing.
Sign-off's own crossing check covers the synchronizers, which is why its
``constrained`` check passed.

Each reset port now gets an input delay of 0 against its own clock in
``func`` mode, so the bound applies to its wire, and hold stays off. No false
path was added. The flat timing script now names every unconstrained
endpoint and fails on any. Its test (``make test-flat-timing``) has a case
that takes the two input delays out of a copy of the constraints and must fail
naming both stages.

=====================================  =========================  =========================
Flat timing, SS, ``func``              Before                     After
=====================================  =========================  =========================
Unconstrained endpoints                2, passed                  0
Script on a copy without the arrivals  not tested                 fails: 2 unconstrained
                                                                  endpoints
=====================================  =========================  =========================

The figures come from the flat session on the routed levels of commit
``9584018``.
