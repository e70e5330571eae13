Run r22: clean start of release 1.1, stopped at global route
=============================================================

Run r22 was ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a fresh
clone of commit 5ab2365 with an empty build folder, on the machine of runs
r20 and r21 (15 cores, 47 GB). It was started as the one uninterrupted run
at main's commit that release 1.1 still lacked, and was stopped during
global route, after 25 minutes, to leave the machine's memory to release
1.2's ECO runs, which would have met its detailed route (32 GB) and its
checker passes (up to 45.5 GB in run r21). Release 1.2's first checker
session, with r22 already stopped, reached 33.6 GB and was killed by the
kernel (runs/r23_release_1_2_eco.rst).

Up to the tree stage it repeats run r21 exactly. The tree stage's report
gives the same lines, among them::

    cts: 501 delay buffers on clk, branch means from 430.5 to 440.5 ps at SS
    cts: scan links between two leaf nets, 6776 before reordering, 1157 after
    cts: setup at ss, WNS 0.0 ps, TNS 0.0 ps
    cts: hold at ff, WNS 9.0 ps, TNS 0.0 ps
    cts: worst gating setup slack 15.3 ps

Nothing after the tree stage was run, so run r22 gives no figure of
release 1.1 beyond the tree. The uninterrupted run is still open: on this
machine ``make signoff`` takes about 5.4 hours and ``make signoff-eco``
about 7.5, more than the six hours of a working session here.
