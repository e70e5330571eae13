Run r24: release 1.2
====================

Run r24 builds release 1.2 as run r23 did, with run r23's fault fixed
(commit d2e8b38): the segment pick's clock-gate enable now takes
``evaluate & ~rst``, so the netlist change has 52 cells, and its route
stops after 16 iterations. It ran in a fresh clone of d2e8b38 with a build
folder holding run r21's ``build/granville_trq`` (hard links) and an empty
ECO folder, at eight threads, alone but for the own power check of run
r23's database in its first minutes: ``make eco-synth eco-finish
NUM_THREADS=8``, then ``signoff run signoff/granville_trq_eco.toml
--record`` and ``make own-checks-eco``. Every release 1.1 stage stamp
matched, so no release 1.1 stage ran. The clone's ``../shared`` pointed at
the lock, so the sign-off command's lock check ran.

Stages
------

{STAGES}

Expected against measured
-------------------------

Written in eco/expected.toml before the run, from the netlist change's own
list:

{EXPECTED}

Sign-off
--------

{SIGNOFF}

What was not run
----------------

{NOTRUN}
