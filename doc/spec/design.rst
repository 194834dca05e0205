.. ----------------------------------------------------------------------------
.. design.rst: the checker and its prototype in brief
.. ----------------------------------------------------------------------------

1 Design
========

The voxel collision checker takes posed link boxes from a motion planner and
reports, for each box, whether it may touch an occupied voxel of a stored
occupancy map. A box that may touch an occupied voxel is always reported as a
hit. A false hit costs only planning time, and its rate against exact
box-voxel overlap is measured with the bit-exact model.

The prototype carries the checker of the motion-planning chip on a Lattice
LFE5U-85F-8BG554C. The checker core is the chip's RTL and builds unchanged for
the ASIC. It reaches SRAM macros, integrated clock gates and the core-clock
divider only through a wrapper layer, and the FPGA side of that layer is the
only code that differs between the two builds. A shell around the core holds
the pins, the PLLs, the reset sequencer, the host bridge to the 32-bit
synchronous USB FIFO chip and the trace SDRAM controller. The core runs at
50 MHz and must sustain 50,000 collision-free poses of eight boxes a second.

1.1 Operation
-------------

The host sends its requests as packets in one ordered stream, and every
request is answered in stream order. A pose is a sequence number, the number
of the map it was planned against and eight box records. The query scheduler
queues up to 16 poses and hands each box to the first free lane of four.

A lane transforms its box into voxel units, inflates it by the safety margin
of its link up to 12 voxels a half extent, enlarges it by the transform's
error bound and reduces it to span coefficients. Its walker descends the
octree to the allocated bricks that the box may touch, dropping every empty
subtree at the level where it first shows. Its span evaluator turns each of
those bricks into 64-bit z-slice masks, one per bank, and offers them to the
gather crossbar in a window of one slot per bank. Masks that are empty are
never offered.

Each of the eight banks holds one z-slice of every brick. In every cycle each
bank grants one of the lanes that offer it a word, with rotating priority, so
a lane can take up to eight words in a cycle. In the next cycle the granted
word is read, SECDED-corrected and ANDed with the lane's mask beside its bank,
and only a hit bit and an error bit travel back to the lane. This read cycle
is the one-cycle path of the ASIC and no wrapper adds a stage to it.

A lane ends a box at its first hit and otherwise retires it when the box's
last word has returned. The scheduler puts the box results back into pose
order and returns, for every pose, eight hit flags, eight error flags and the
map number.

A map is loaded between poses. LOAD_BEGIN carries the new map number and
frame and waits in the pose queue behind the poses sent before it, so they are
checked against the old map. When it reaches the head of the queue and every
lane is idle, the new frame takes effect and the map loader writes the bricks
and nodes that follow it in the stream. MAP_COMMIT makes the map valid when
its counts match. A pose planned against another map, or dispatched while no
map is valid, is answered at once as a hit with an error.

A trace unit records the crossbar grants, the lane states and the bank
conflicts of every core cycle into a circular buffer in the SDRAM around a
trigger that the host programs.

1.2 Map frame
-------------

The map is a cube of 512 voxels a side, or 64 bricks of 8x8x8 voxels a side.
Only allocated bricks are stored, and a brick is allocated when it holds an
occupied voxel, so an unallocated brick is free space. The store holds up to
2,048 bricks. Each bank holds one 72-bit word per brick (64 data bits, one per
voxel of the z-slice, and 8 check bits), which is 2,048 x 72 bits in eight
EBRs of 2048x9, or 64 EBRs for the eight banks.

The octree has six node levels above the bricks, so a level-5 node covers
2x2x2 bricks and the root covers the whole map. Its 8,192 nodes of 36 bits
(29 payload and 7 check bits) fill 16 EBRs of 2048x9, four deep and four
wide.

The frame is the world position of the corner of voxel (0, 0, 0) and the
inverse pitch in voxels per metre. Both arrive with LOAD_BEGIN and are
read-only registers. A box within the size cap has edges of at most 24 voxels,
so its axis-aligned bounding box spans at most 43 voxels, or 7 bricks, on each
axis. The formats and the size cap are given in sections 2 and 3.

1.3 Units and resources
-----------------------

The units and the requirements' estimates for them are given in the following
table. The figures are row totals. They are estimates, not limits, and the
design is neither padded nor cut to meet them.

=================================================  =====  ==============  ======  ===  ======
Unit                                               Count  Clock           LUT     EBR  MULT18
=================================================  =====  ==============  ======  ===  ======
Pose transform and conservative box rasterizer     4      core            24,000  8    80
Octree walker and span evaluator                   4      core            8,000   8    0
Gather crossbar and bank arbiters                  1      core            5,000   0    0
Occupancy bank with SECDED (72,64) and mask test   8      core            3,200   64   0
Octree node store with SECDED (36,29)              1      core            800     16   0
Query scheduler, pose and result queues            1      core            2,500   8    0
Map loader                                         1      half rate       1,500   2    0
Host bridge, register bus, clocks, resets          1      host, core,     3,500   8    0
                                                          half rate, osc
Trace trigger, capture and SDRAM controller        1      core, SDRAM     4,000   12   0
Total                                                                     52,500  126  80
LFE5U-85F                                                                 83,640  208  156
Share of the device                                                       63%     61%  51%
=================================================  =====  ==============  ======  ===  ======

The design uses 116 of the 259 user I/O of the package (45%): 47 for the host
FIFO chip, 57 for the SDRAM and 12 for the oscillator, the reset, the trigger
input and output and eight status LEDs.

There are four clocks. The 25 MHz oscillator runs the reset sequencer. The
core clock is 50 MHz, and the map loader and the register bus run in its
half-rate domain, which the ASIC makes with a divider and the FPGA with a
phase enable on the core clock. The host bridge runs at 100 MHz from the FIFO
chip's clock, and the SDRAM controller at 133.33 MHz. Both interfaces run at
their full rate behind speed bridges.

1.4 Floorplan
-------------

On the LFE5U-85F the block RAMs and multipliers are fixed before placement
(constraints/floorplan.py), and the placer puts the logic around them. Columns
run from 2 on the left to 124 on the right and rows from 2 at the top to 93
at the bottom. The EBRs lie on rows 22, 46, 70 and 82, the multipliers on
rows 10, 34 and 58. The sites are given in the following table.

======================  ==========================  ====================  =======
Block                   Cells                       Row                   Column
======================  ==========================  ====================  =======
Banks 0, 2, 4 and 6     8 DP16KD each               22, 46, 70, 82        31
Banks 1, 3, 5 and 7     8 DP16KD each               22, 46, 70, 82        93
Node store              16 DP16KD                   46                    63
Lanes 0 and 1, span     6 MULT18X18D each           34                    32, 93
Lanes 0 and 1, others   11 MULT18X18D, 2 DP16KD     10 and 22             32, 93
Lanes 2 and 3           17 MULT18X18D, 2 DP16KD     58 and 82             32, 93
======================  ==========================  ====================  =======

Each group is centred on its column. Banks 2b and 2b+1 share a row, so
every lane reaches half of the banks on its own side of the die and no area
carries the whole crossbar. Each lane's logic is left free, and it settles
in the quarter of the die around its own blocks. The host bridge lies along
the left edge next to the FIFO pins, and the rest of the core takes the
middle columns.

The sticky hit and error bits that each lane keeps for a bank
(vcc_lane_bank_bits, section 4.5) end the gather read path, so all 64
instances are held in a region around their bank's blocks, two columns
wider than the blocks and five rows above and below their row. The wire
across the die to the lane then starts from a register. Synthesis keeps the
hierarchy of the banks and of these bits, which gives their cells stable
names.

