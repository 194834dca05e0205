.. ----------------------------------------------------------------------------
.. lane.rst: lane transform, walker, span evaluator and word window
.. ----------------------------------------------------------------------------

4 Lane
======

A lane checks one box at a time and works one box ahead of the gather. Its
transform turns the box record into the integers of section 3. Its walker
descends the octree over the box's brick range, the culling stage applies the
brick-level slab test of section 3.6, and the bricks that pass wait in a brick
queue. The span evaluator turns each queued brick into z-slice masks, two a
cycle, and places the masks that are not empty in a window of one slot per
bank. The gather grants window words and returns a hit bit and an error bit
for each in the next cycle. The lane reports every box once on its result
port.

The lane is core RTL. Its only memory is the brick queue, built on
vcc_sram_1r1w, and its multipliers are plain products between registers.

4.1 Ports
---------

The lane's ports are listed in the following table. The direction is seen
from the lane.

=================  ===  =====  ========================================================
Port               Dir  Bits   Function
=================  ===  =====  ========================================================
clk                in   1      gated core clock
rst_n              in   1      asynchronous reset, active low
lane_en            in   1      enable of the lane's clock gate
map_origin         in   96     origin of the current frame, Q15.16 per axis
map_inv_pitch      in   18     inverse pitch of the current frame, UQ8.10
box_valid          in   1      a box record is offered
box_ready          out  1      the transform is free and takes the offered box
box_tag            in   7      tag returned with the box's result
box_record         in   320    box record of section 2.2, word 0 in bits 31:0,
                               with the bound margin in word 9 bits 27:16
done_valid         out  1      result of one box, a one-cycle pulse
done_tag           out  7      tag of that box
done_hit           out  1      the box may touch an occupied voxel
done_error         out  1      the result comes from an error
done_reason        out  3      bit 0 oversize, bit 1 outside, bit 2 data
node_req           out  1      node read request, held until granted
node_addr          out  13     node index
node_gnt           in   1      the request is taken in this cycle
node_rvalid        in   1      node data, in the cycle after node_gnt
node_rdata         in   29     corrected node payload
node_rerr          in   1      the node was uncorrectable
win_valid          out  8      window slot k holds a word for bank k
win_brick          out  88     brick index of each slot, 11 bits a slot
win_mask           out  512    mask of each slot, 64 bits a slot
win_grant          in   8      bank k takes slot k's word in this cycle
bank_hit           in   8      hit bit of bank k's read cycle
bank_err           in   8      uncorrectable bit of bank k's read cycle
idle               out  1      the lane holds no box and nothing in flight
=================  ===  =====  ========================================================

The frame inputs must not change while idle is low. lane_en must be high in
every cycle in which idle is low, box_valid is high or done_valid is high.

4.2 Transform
-------------

box_ready is high while the transform holds no box. An accepted box is
computed in a fixed schedule that works on one world axis or one slab at a
time through one set of adders. Only the centre offsets C_k - O_k are formed
for all three axes at once, when the record is taken. Two 18x18
multipliers are used. The first multiplies by the inverse pitch and forms the
record's half extents q_i and then the two partial products of each centre.
Each q_i is inflated to h_i (section 3.1) by one compare and one adder in
the schedule. The second
forms the nine terms h_j abs(R_kj) of the AABB half widths and then the three
gate-mode terms abs(R_0j) (W_x + 256). A column register holds the rotation
column of one slab with its magnitudes, and the values of a slab are formed
while its column is held. Every product is registered before it is summed.

Three dividers, one per slab, deliver a quotient bit a cycle. They start one
cycle apart and share the divisor and dividend, and each computes ky, kz and
the span-mode w of its slab in turn. ky or kz is then formed with its
multiples by 3, 5 and 7 for one slab a cycle, and so are the two bases. The
three divisions in series set the length of the schedule, while the size cap
and the map edge are decided within its first 17 cycles. The margin adds no
cycle, so the timing below holds for every margin.

The transform's timing is given in the following table. Cycles are counted
from the cycle in which box_valid and box_ready are both high.

==========================================================  ===========
Event                                                       Cycles
==========================================================  ===========
done_valid for an oversize or outside box                   19
done_valid for such a box when a retirement takes the port  20
Coefficients of any other box ready                         69
First node request of that box in an idle lane              70
==========================================================  ===========

An oversize or outside box takes no box slot, reads no node and issues no
word. Any other box waits in the transform with its coefficients until the
walker is free, and in an idle lane the walker starts it in the next cycle.
The transform takes the next box as soon as the walker has taken the
coefficients, so a box's transform runs during the gather of the boxes before
it.

4.3 Walker
----------

The walker starts a box when it is free, a box slot is free, the culling stage
is empty and the span evaluator has taken the coefficients of the walker's
previous box. It reads node 0 first and descends depth first. At each node it
visits the allocated children in ascending k and descends fully into one
before it turns to the next. A child is dropped at the level where it first
shows when it is not allocated or when its cube does not meet the brick range
lo_k >> 3 to hi_k >> 3 on every axis, so no node below it is read. The
children of a level-5 node are bricks. Each brick that meets the range goes
to the culling stage, one a cycle, and after the box's last brick the walker
sends an end-of-box marker.

A node read raises node_req with node_addr and holds both until node_gnt is
high. The walker registers the payload that arrives with node_rvalid in the
next cycle and examines it one cycle later, so a descent costs at least four
cycles a level. At most one read is outstanding.

The culling stage applies the slab test of section 3.6 to each brick in a
three-cycle pipeline with nine multipliers. A brick that fails is dropped, and
markers always pass. The brick queue holds 64 entries, and the walker sends
an entry only while the queue and the culling stage together hold fewer than
64. The bound keeps the work that a first hit discards small.

4.4 Span evaluator
------------------

The span evaluator takes the queue's entries in order. For each brick it
computes the three slab values of its first row in a four-stage pipeline with
six multipliers, and it clamps them to +-2^30 in Q.22. The clamp changes no
result, because the row and slice steps within a brick are below 2^29. It
then evaluates slices 2p and 2p+1 in one cycle for each pair p that holds a
slice within lo_z to hi_z, with all eight rows of both slices in parallel. A
brick therefore takes one to four cycles.

The masks follow section 3.5 exactly. A word whose mask is empty is dropped.
A pair waits while a window slot that one of its words needs is full, and a
word placed in a free slot does not wait for the other word of its pair.

The evaluator handles one box at a time. It copies the walker's coefficients
when it meets the first entry of a new box and has passed the previous box's
marker to the window.

4.5 Word window and box slots
-----------------------------

Window slot k holds the brick index, the mask and the box slot of a slice-k
word, and it offers that word to bank k. A slot is freed in the cycle of its
grant and can be filled again in the next cycle. The window can hold words of
two boxes.

A lane has two box slots and starts boxes in them alternately. A slot holds
the box's tag, its hit and error accumulators and a flag that the box's
marker has reached the window. The lane registers win_grant together with the
box slot of each granted word. In the next cycle the bank_hit and bank_err
of each bank that it registered as granted set a sticky bit of that bank in
the matching box slot. The box's hit and error are the OR of its bits. The
bits end the gather read path, so only the registered qualifier and one
level of logic stand before them. Each bank's pair of bits in a slot is one
vcc_lane_bank_bits instance, which the floorplan places beside the bank
(section 1.4). An error is not recorded for a box that
has already stopped.

A box retires when its marker has reached the window, the window holds none
of its words and none of its words was granted in the previous cycle. Boxes
retire in the order in which they started, and done_valid is high in the
cycle after the retirement. done_hit is then set when either of the box's
accumulators is, and done_error is its error accumulator. A box slot is free
again in that same cycle.

4.6 First hit and data errors
-----------------------------

A box's first hit or first error is recorded at the end of the cycle in
which it arrives, from a bank or from the walker. From the next cycle on, the lane discards the box's words in
the window and its bricks in the culling stage and the queue up to its
marker, and the walker abandons the box. A word still offered in that cycle
may be granted, and its result is ignored. A walker that waits for a node
takes the node first, and every abandoned box still sends its marker. The box
then retires by the rule of section 4.5, and the next box goes on.

An uncorrectable brick word is treated as fully occupied, so it gives a hit
and an error. An uncorrectable node and a malformed node (section 2.3) give a
hit and an error, and the walker abandons the box at that node. A node is
checked as a whole, so a child index past the store is malformed even when
that child lies outside the brick range.

An error is recorded only up to the cycle of the box's first hit, and results
that arrive later are ignored. After a first hit the lane may never read a
later uncorrectable word or node, and whether it reads one before the hit
depends on the grant order of the banks. The error flag of a box that has both
a clean hit and an error is therefore not determined by the stored data, and
verification must accept either value. The hit flag is always determined.

The results of a box are given in the following table.

==============================  ========  ==========  ===========
Box                             done_hit  done_error  done_reason
==============================  ========  ==========  ===========
Clear                           0         0           000
Hit, no error met               1         0           000
Error met before any hit        1         1           100
Oversize                        1         1           001
Outside the map                 1         1           010
==============================  ========  ==========  ===========

4.7 Clock gate and idle
-----------------------

The lane's clock comes through its own clock gate, and every register in the
lane also carries lane_en as its enable. The lane therefore behaves the same
whether the FPGA passes the clock through or the ASIC gates it.

idle is high when the transform holds no box, no box slot is in use and
done_valid is low. It is low while any node read or window word is
outstanding, because each belongs to a box in a slot. idle depends only on
registers.
