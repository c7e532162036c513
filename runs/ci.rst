ci: CI runs of the whole test
=============================

The CI test (``.ci/run``, which calls ``make test``) was run from fresh clones
with an empty HOME.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
   * - 177e2cf and 1c6a887
     - stopped by hand, because the flow's post-placement hook failed in the
       t3 runs at the same point
     - (none)
   * - 73ebe34
     - lint, vectors, four-state reset, the function sign-off, the flow
       through the resizer and its gates passed; ``signoff run --early``
       failed its sdc check, so the floorplan check did not run
     - 87 min
   * - cbb9a42
     - every step passed
     - 82 min
   * - 0f9d5e4
     - every step passed (``make test THREADS=4`` in a fresh clone with an
       empty HOME and a bare environment, not through ``.ci/run``), with
       placement without timing-driven passes
     - 47 min
   * - 9cfd8e8
     - failed in the floorplan check: utilisation 55.1% after placement on
       the freeze outline, once synthesis kept the constant flip-flops (one
       point over the 1% tolerance); every earlier step passed
     - 45 min
   * - a46a9c0
     - every step passed through ``.ci/run`` (``CI_THREADS=3``, fresh clone,
       empty HOME, bare environment) on the outline computed again:
       utilisation 54.3% after placement, 31,228 scan flops in nine chains
     - 49 min
   * - a30437b
     - through ``.ci/run`` (``CI_THREADS=3``, fresh clone, bare environment):
       lint, the vector check, the reset simulation and lock, design, bench,
       coverage and mutants passed; stopped in the placement repair to leave
       memory to r2's detailed route, so the flow, early sign-off and
       floorplan check did not finish
     - stopped
   * - b1bf037
     - as a30437b: the same steps passed, then stopped in the placement
       repair to leave the cores to r2's clock-gate ECO
     - stopped
   * - 64dea8a
     - every step passed through ``.ci/run`` (``CI_THREADS=12``, fresh
       clone, bare environment); the floorplan check passed
     - 39 min
   * - 3462b0e
     - every step passed through ``.ci/run`` (``CI_THREADS=12``, fresh
       clone, bare environment), beside r3's global route and the stage
       before its detailed route; the floorplan check passed with 31,228
       scan flops in nine chains
     - 40 min
   * - 6f077a6
     - every step passed through ``.ci/run`` (``CI_THREADS=3``, fresh
       clone, empty HOME, bare environment), beside r4's global route and
       the stage before its detailed route on a new machine; utilisation
       54.3% after placement, 31,228 scan flops in nine chains
     - 52 min

The sdc check wanted budgets for ports that the locked limits leave out: the
scan ports in both modes, the functional ports in the shift mode, and drivers
for ``clk`` and ``rst_n``::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail driver/func: clk, rst_n, scan_in[0] and 8 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

Entries in ``signoff/dwt.toml`` give them, at the budgets the constraints
already use, and the early sign-off then passed on the t4 database and in the
CI run at cbb9a42 (lock, placement, exceptions, constrained, sdc). The CI
test took 82 minutes against the 20 aimed at, 43 of them in timing-driven
global placement and 19 in the resizer stage with the clones, scan chains and
scan-net repair. None of CI's checks judges slack, so from 0f9d5e4 its
placement leaves out the timing-driven passes, and ``.ci/run`` runs at 14
threads; at 4 threads the test then took 47 minutes.
