Run c2: the closing run started again on a new machine (stopped)
================================================================

c2 is ``make signoff THREADS=12`` from a clean clone at 7c03446 with an
empty build folder (a link to a folder under /var/cache), on a new machine
of the project's kind (15 cores, 48 GB, no swap; a 40 GB swap file was added
by hand before the run, as for c1). It started at 14:14 and was stopped at
16:38 in its detailed route, at 1 h 22 min into the first pass, because the
session could not wait for the rest (about 3 h: the rest of the detailed
route, the sign-off's extraction, the ECO, the full sign-off and the
project's checks) and still land its work.

What it shows
-------------

* The stages repeat c1 on the new machine. The global route gave
  1,142,300 um of wire, as c1's did, and the detailed route's first pass
  stood at 53,801 violations at 10% and 20% of the block, as c1's did.
* Stage times: synthesis 2 min 55 s, global placement 25 min 43 s, resizer
  3 min 22 s, detailed placement 7 min 16 s, tree 6 min 17 s, global route
  with the repairs before detailed routing 13 min 1 s. The detailed route
  started 62 min after the run did (c1: about 74).
* Memory: 82 min into the detailed route, at 40% of the first pass, the
  router held 48.5 GB resident and 9.2 GB of the swap file, with 414 MB of
  the machine free. The once-a-minute sampler read no figure (it looked for
  the process name ``openroad``, and the router runs as ``openroad.bin``),
  so only this reading by hand is recorded. Without the swap file this run
  would have been stopped by the kernel (row ``route-memory``).

Nothing was signed off by c2, and none of its figures replaces c1's.

Probe of the ECO's stage-spread swaps
-------------------------------------

``repair_stage_spread`` (flow/repairs.tcl, called by flow/eco.tcl) was run
by an ad hoc script on c2's database after global route and the repairs
before detailed routing (5_1_grt.odb), with the func constraints, scan_en
held low and placement parasitics, since no routed block was there. It
read the level-1 spread at 116.9 ps (p12 at 34.4 ps to p19 at 151.3 ps),
moved 4 cells one threshold up on the worst paths of the three stages above
139.4 ps (p19, p22, p07), and read 105.0 ps after (highest p19 at
139.4 ps), with the block's setup and hold unchanged (SS setup -1.1 ps,
FF hold -1.6 ps with placement parasitics, before and after). This is not
the routed figure: the step has not yet run on a routed block with the
sign-off's extraction.

CI on the new machine
---------------------

``.ci/run`` at 7c03446 from a fresh clone, with an empty HOME and a bare
environment (``CI_THREADS=3``, beside c2's first stages): every step passed,
in 21 minutes.

The swap steps were then written as shared procedures (``path_swap_outputs``
and ``swap_slower`` in flow/repairs.tcl). On the same database the probe gave
the same 4 spread swaps and 105.0 ps, and the hold swaps to 5 ps found 11
endpoints and made no swap with both the procedure of 7c03446 and the new one.
