10 Rates and budgets
====================

10.1 Box budget
---------------

The gather sets the pose rate. A pose has eight boxes and the checker has four
lanes, so at 50,000 poses per second and a 50 MHz core clock each box may use
4 x 50 MHz / (8 x 50,000) = 500 lane cycles. The target holds for the two
workloads of section 10.2, whose boxes are collision-free 24-voxel cubes among
allocated bricks, because such a box is never skipped and never stops early.

The margin changes nothing in this arithmetic. An inflated box is at most 24
voxels a side, or the record's own size when that is already above 24 voxels
(section 3.2), so no margin takes a box beyond the size cap. The 24-voxel
cubes of the workloads remain the largest boxes, and the budgets below hold
for every margin. Section 10.5 gives the words per box of cubes that margins
bring to the cap.

10.2 Words per box
------------------

The figures below come from ``make model-rates`` (``vcc_model rates``) at
commit 5ad257c. The map has 12 x 12 x 12 allocated bricks at a 1 cm pitch,
with 43 voxels occupied at random (one in 20,000). Each box is a cube whose
edges are 24 voxels rounded by the host to the record unit. Its AABB lies
among the allocated bricks, and a box that touches an occupied voxel by the
exact test is drawn again, so that every box counted is collision-free. Each
workload has 4,000 boxes. The same command at commit a897e92, whose model has
the margins, gives the same figures with every margin zero.

The measured figures are given in the following table. A word is an issued
word, whose mask is not empty. A slice is a z-slice of a brick that passes the
slab test and lies within lo_z to hi_z, which is what a span evaluator
examines.

==============================  ============  ===============
Figure                          Axis-aligned  Random rotation
==============================  ============  ===============
Words per box, mean             402.2         505.1
Words per box, largest          520           584
Slices per box, mean            402.2         652.8
Slices per box, largest         520           831
Bricks examined per box, mean   64.3          87.4
Node reads per box, mean        29.0          49.5
==============================  ============  ===============

The worst orientation was searched with 1,500 random orientations at four
placements each, starting from the cube turned 45 degrees about z, followed by
300 steps of local refinement at 64 placements each. Half of the placements
put the centre on a brick edge parallel to z. The worst found is 672 words
(and 672 slices), at 176.5 degrees about (-0.382, 0.924, -0.015). The cube
turned 45 degrees about z with its centre on a brick edge gives 624 words.
Both exceed the estimate of 600 words in the architecture, which counted 24
brick columns in 25 layers.

10.3 Evaluator and banks
------------------------

The span evaluator of a lane produces two words a cycle, and it spends a slot
on every examined slice whether or not its mask is empty. A box therefore
needs half its slice count in evaluator cycles. Bank b holds slice b of every
brick, and each bank delivers one word a cycle, so the banks together accept
400 M words a second. At the full pose rate a box of N words loads the banks
to N x 8 x 50,000 / (8 x 50 MHz), or N / 1,000. The plan's 60% load
corresponds to 600 words a box.

The demand of each case against the budget is given in the following table.
The largest words and the largest slices of the random workload may come
from different boxes.

======================  ======  ========  ===============  =========
Case                    Words   Slices    Evaluator load   Bank load
======================  ======  ========  ===============  =========
Axis-aligned, mean      402.2   402.2     40.4%            40.2%
Random, mean            505.1   652.8     65.4%            50.5%
Random, largest         584     831       83.2%            58.4%
Worst orientation       672     672       67.2%            67.2%
======================  ======  ========  ===============  =========

Both workloads stay within the budget with margin. The evaluator is the
tighter of the two resources for rotated boxes, because a rotated box
examines about 30% more slices than it issues words. The worst orientation
needs 67% of the bank bandwidth, which is above the 60% of the plan but below
100%. It meets the rate only if the eight banks are kept busy, so that bank
conflicts between lanes cost less than a third of the cycles. A pose whose
eight boxes all take the worst orientation is not covered by the rate target.

10.4 Node reads
---------------

The node store has two read ports shared by the four walkers, so at the full
pose rate a box may use 2 x 500 / 4 = 250 node reads. The walk reads 29.0
nodes a box on average for axis-aligned cubes and 49.5 for rotated ones,
because the walker reads every node whose cube meets the brick range. The
node store is not a limit.

10.5 False hits
---------------

The false-hit rate is the fraction of collision-free boxes that the checker
reports as a hit. A box is collision-free, and a voxel touched, by the exact
test against the exact inflated box (section 3.7), so the voxels that a
margin adds are not counted as false hits. For the map and workloads of
section 10.2, without margins, the rate is 0.25% for axis-aligned cubes (10
of 4,000) and 1.65% for rotated ones (66 of 4,000). The rate grows with the
density of occupied voxels near the boxes, so a second figure that does not
depend on the map is given as well. The voxels that the rasterizer reports
but the box does not touch amount to 0.39% of the touched voxels for
axis-aligned cubes and 3.29% for rotated ones. No box of either workload
missed a touching voxel. With every margin zero the exact inflated box is
the host's box, so these figures hold for zero margins.

The figures with margins come from the same command at commit a897e92.
Smaller cubes are given margins that bring them to the cap: 20-voxel cubes
with 0x200 (2 voxels) and 16-voxel cubes with 0xFFF, of which the cap leaves
4 voxels. Every link has the same margin, and box i takes link i mod 8. The
boxes are drawn collision-free against the exact inflated box from another
seed than in section 10.2, so 24-voxel cubes without a margin are drawn again
beside them. Each row has 4,000 boxes, and extra voxels are those reported
but not touched, as a share of the touched voxels of the inflated box.

=====  ======  ===========  ==========  =====  ============  ==========  =============
Edge   Margin  Orientation  False hits  Rate   Extra voxels  Words mean  Words largest
=====  ======  ===========  ==========  =====  ============  ==========  =============
24     none    axis         9           0.23%  0.35%         402.2       625
24     none    random       59          1.48%  3.27%         505.6       591
20     none    axis         3           0.07%  0.48%         264.5       352
20     none    random       47          1.18%  3.47%         333.4       389
20     0x200   axis         10          0.25%  0.42%         401.4       500
20     0x200   random       61          1.52%  3.32%         504.5       591
16     none    axis         3           0.07%  0.53%         154.0       272
16     none    random       37          0.93%  3.73%         204.4       242
16     0xFFF   axis         9           0.23%  0.37%         401.4       500
16     0xFFF   random       61          1.52%  3.27%         504.5       591
=====  ======  ===========  ==========  =====  ============  ==========  =============

A cube brought to the cap by its margin issues as many words as a 24-voxel
cube and has the same false-hit rate against its inflated box, to within a
box or two of the draw. No box missed a voxel of its inflated box or of the
host's box. The largest axis-aligned box of this draw without a margin
issues 625 words, more than the 520 of section 10.2, and needs 62.5% of the
bank and evaluator budget of section 10.3.

``make model-test`` compares boxes against the exact test in the same way.
At commit 5ad257c it ran 98,000 random boxes in 60 s at five pitches, three
of them with inexact reciprocals, and 8,721 grazing placements at 3 cm,
12.3 mm and 7 mm, with no missed voxel. Built without the error bound, the
same tests report misses.

10.6 Host link and queues
-------------------------

A pose packet is 82 words, so 50,000 poses a second need 16.4 MB/s against
the 400 MB/s of the bridge FIFO. The responses are 3 words a pose, or
0.6 MB/s.

The pose queue holds 16 poses (POSE_SLOTS). A USB service gap of 125 us at
the full rate is 6.25 poses, so the queue keeps the lanes busy through a gap
with a margin of more than two. A lane works one box ahead of the gather, so
at most eight boxes, from at most two poses, are in the lanes at once. The
result queue must hold a result for every pose in flight, which is at most
the 16 pose slots, so that a stall of the bridge output never holds back
dispatch before the pose queue is full. A result is a sequence number and a
result word.

10.7 SDRAM bandwidth
--------------------

The trace's rate arithmetic assumes 70% of the SDRAM's peak, or about
370 MB/s of the 533 MB/s that 32 bits at 133.33 MHz give, against the
200 MB/s that capture writes at most (section 8.4). The memory test's write
pass measures what the controller sustains on a sequential stream, which is
the pattern of a capture. The figures below come from ``make
memtest-tb-full``, which runs the pseudo-random pattern over the whole
SDRAM in the memory test bench against the SDRAM chip model. They are given
in the following table.

=====  ==========  ==========  =============  ==========
Pass   Words       Cycles      Words a cycle  Bandwidth
=====  ==========  ==========  =============  ==========
Write  16,777,216  17,180,072  0.9766         520.8 MB/s
Read   16,777,216  17,161,693  0.9776         521.4 MB/s
=====  ==========  ==========  =============  ==========

The 402,856 cycles above one a word come from two costs. A refresh falls
due every 960 cycles and takes about 17, which are tWR before the PRECHARGE
ALL, tRP, tRFC and the tRCD of the row that the next request opens again. A
stream moves to the next bank every 512 words and comes back to a bank
every 2,048 words, by which time at least two refreshes have closed every
bank, so a row change costs only the ACTIVATE and its tRCD of 3 cycles. A
refresh every 960 cycles gives 17,896 refreshes in the write pass, and 2^24
words fill 32,768 rows, so 17,896 x 17 + 32,768 x 3 = 402,536 cycles, and
the efficiency is 1 - 17/960 - 3/515 = 97.6%. The write pass sustains
520.8 MB/s, 1.41 times the assumed 370 MB/s and 2.6 times the capture
rate, so the 70% of the rate arithmetic holds with room. The read pass is
slightly faster, because a READ needs no tWR before a PRECHARGE ALL. A
whole test of both passes takes 34,341,765 cycles, or 0.26 s, with 35,772
refreshes.
