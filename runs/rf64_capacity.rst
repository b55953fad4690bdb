Derivative capacity: the workload's table figures at 128 and 64 words
=====================================================================

Release 1.7 halves every main table (design plan, section Derivative on
64-word register files (release 1.7)). We measured what the bench's
``+test=workload`` run sees of that, with the reference model and the RTL at
each depth, and found no difference that stands out from the spread between
seeds.

What was run
------------

The derivative's bench prints three lines at the end of the workload run.
They count the lookups that the program path resolved inside the four
measured windows of 1,200 cycles, one window for each of the run's four
workload seeds:

* **main BTB hit**: of the blocks that end in a branch (one branch beat
  each), those whose branch the main BTB held at its slot (``pred_meta[4]``
  with the predicted slot equal to the branch's);
* **tagged provider** and **base table**: of the conditional branches
  predicted at their own slot, those whose provider was a tagged table and
  those whose provider was the base table;
* **direction wrong**: of those same branches, the ones whose predicted
  direction was wrong;
* **mispredictions**: lookups whose prediction left the program path, so
  that a flush followed, per branch.

The 64-word figures come from the sign-off's bench check on the derivative's
sources (``make rf64-src`` with ``eco/rf64/model.patch`` and
``eco/rf64/tb.patch``), run through a scratch copy of
``signoff/bpu_rf64.toml`` with ``--only lock,design,bench,mutants,coverage``.
The 128-word figures come from the same check on release 1.5's RTL with the
patched model and the derivative's bench, both set to 128 words
(``TABLE_WORDS`` in the bench package), through a scratch copy of
``signoff/bpu_1_5.toml``. At 128 words that run repeats release 1.5's
workload exactly: 6,133 cycles and the power window from 182.28 to 1,593.48
ns, as in the design plan's sections Power of release 1.2 and Macro
accesses. Both runs are ``+test=workload`` on seed 1, in Verilator.

Results
-------

Sign-off's workload run, seed 1 (windows of seeds 1 to 4):

=======================================  ==================  ==================
figure                                   128 words           64 words
=======================================  ==================  ==================
path blocks resolved                     1,305               1,445
blocks ending in a branch                710                 727
main BTB hit                             478 (67.3%)         531 (73.0%)
conditional branches at their slot       346                 397
tagged provider                          248 (71.7%)         286 (72.0%)
base table                               98 (28.3%)          111 (28.0%)
direction wrong                          103 (29.8%)         96 (24.2%)
mispredictions, per branch               213 (30.0%)         185 (25.4%)
=======================================  ==================  ==================

The bench's own stimulus follows the predictions, so the two depths do not
walk the same path, and one seed moves each figure by several points. We
therefore ran the same workload in Verilator on seeds 1, 5, 9, 13 and 17,
whose windows (seeds 1 to 20) do not overlap, and summed them:

=======================================  ==================  ==================
figure, 20 windows                       128 words           64 words
=======================================  ==================  ==================
path blocks resolved                     5,879               6,000
blocks ending in a branch                3,534               3,530
main BTB hit                             2,337 (66.1%)       2,371 (67.2%)
conditional branches at their slot       1,669               1,728
tagged provider                          1,107 (66.3%)       1,159 (67.1%)
base table                               562 (33.7%)         569 (32.9%)
direction wrong                          485 (29.1%)         518 (30.0%)
mispredictions, per branch               1,146 (32.4%)       1,150 (32.6%)
=======================================  ==================  ==================

Across those five runs the main BTB hit rate ranged from 55.6% to 70.4% at
128 words and from 53.1% to 73.0% at 64 words, and the tagged provider rate
from 55.5% to 74.1% and from 62.4% to 72.0%.

Why the figures agree
---------------------

The workload does not fill the tables. Its region is 96 blocks from block
``0x12_3400``, so the blocks use BTB sets 0 to 95 at 128 words and words 0 to
63 of the ``lo`` half and 0 to 31 of the ``hi`` half at 64 words, one set
each at both depths. Every block has ``B[7]`` and ``B[8]`` at 0, so none of
them meets the folded tag bits. Each window starts after a core reset and a
barrier, so the tables are empty and 1,200 cycles train only the branches
that the window reaches. The figures therefore measure training from cold
tables, where depth plays almost no part. A capacity loss needs a workload
whose branches, with their histories, come near the 512 entries of a tagged
table or of the BTB, and the bench has none.

Other runs and what was not run
-------------------------------

* The same five seeds in the simulator, whose random streams differ from
  Verilator's, agree in the same way: main BTB hits 63.2% at 128 words and
  64.8% at 64 words, tagged providers 63.9% and 62.8%, mispredictions 34.4%
  and 34.3% of branches.
* No larger trace was run, so the capacity cost of the derivative on a real
  program is not measured here.
