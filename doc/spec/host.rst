7 Host link
===========

7.1 Packets
-----------

The host and the checker exchange 32-bit words on the bridge chip's FIFO.
Every packet starts with a header word, and the host's packets form one
ordered stream. Every request packet gets exactly one response packet, and
responses return in request order. The header is laid out as follows.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
31:24    opcode       request type, echoed in the response
23:16    tag          map number for poses and load-begin, otherwise zero;
                      status in a response
15:0     length       number of words after the header
=======  ===========  ==========================================================

The request packets are given in the following table. The response length
counts the header.

========  ===============  ======  =============================================  ========
Opcode    Name             Length  Payload                                        Response
========  ===============  ======  =============================================  ========
0x10      POSE             81      sequence number, then eight box records        3
0x20      REG_READ         1       register address                               2
0x21      REG_WRITE        2       register address, data                         1
0x30      LOAD_BEGIN       4       inverse pitch, origin x, origin y, origin z    1
0x31      MAP_BRICK        17      brick index, then slices 0 to 7, low word      1
                                   first
0x32      MAP_NODES        2-65    first node index, then 1 to 64 node payloads   1
0x33      MAP_COMMIT       2       brick count, node count                        1
0x40      TRACE_READ       2       first record, record count (1 to 256)          1 + count
0x50      ECHO             1-64    any words, returned unchanged                  1 + length
0x7F      SYNC             0       none (follows the sync run, section 7.6)       1
========  ===============  ======  =============================================  ========

A header with an unknown opcode, or a length that the opcode does not allow,
is answered by a one-word response with status BAD_PACKET, and the words that
its length field counts are discarded. A response header carries the
request's opcode and length field set to the response length less one.
ECHO, and REG_READ and REG_WRITE at addresses 0x100 to 0x11F (the shell
registers), are answered by the bridge and never reach the core (section 7.3).

The POSE response is the header, the sequence number and a result word.

=======  ==========  ===============================================
Bits     Field       Meaning
=======  ==========  ===============================================
7:0      hit         bit n set when box n may touch an occupied voxel
15:8     error       bit n set when box n's result comes from an error
23:16    map         the map number of the pose
31:24    reason      OR over the pose's boxes, below
=======  ==========  ===============================================

Reason bit 0 is oversize, 1 outside the map, 2 uncorrectable or malformed
data, 3 map not valid and 4 map number mismatch. A box with its error bit set
also has its hit bit set.

The response statuses are the following.

=====  ===============  ===================================================
Code   Name             Meaning
=====  ===============  ===================================================
0      OK               request carried out
1      IN_RESET         the logic behind the port was in reset
2      BAD_PACKET       unknown opcode or length
3      BAD_COUNT        commit counts do not match the words loaded
4      NOT_LOADING      map data outside a load
5      ABORTED          trace read while capture runs, or cut short, filler follows
6      UNBUILT          the unit is not in this build, filler words follow
7      BAD_ADDRESS      register address not in the map
=====  ===============  ===================================================

Filler words are 0xDEADDEAD.

7.2 Maps and poses
------------------

A pose carries the number of the map that the host expects in its header tag.
LOAD_BEGIN carries the number of the new map with its frame. It enters the
pose queue as a barrier, so every pose sent before it is checked against the
old map with the old frame, and the new frame takes effect only when the
barrier reaches the head of the queue and every lane is idle. The frame and the
map number are then read-only registers. A pose whose map number differs from
the current map, or that is dispatched while the map is not valid, completes at
once with every box a hit and an error, and reason bit 4 or 3.

After a link loss the host must not resend a pose against a map other than
the one it was sent for. It reloads that map first, or the mismatch rule
reports the pose as a hit with an error.

A resent pose binds the margins in force when it enters the pose queue again,
not those of its first sending. A link loss keeps the margin registers, a core
reset returns them to 0xC00, and a margin write that followed the pose in the
stream may have been carried out before the pose is resent, even when the pose
itself was answered IN_RESET. Before every resend, whether after a link loss,
an IN_RESET answer, a failed load or a pose answered with reason bit 3 or 4,
the host therefore writes back the margins that were in force when the first
resent pose was first sent. It resends the margin writes that followed that
pose in their original places among the other requests, so every resent pose
binds the margins it was first sent with.

The rules below settle the cases where requests meet.

* LOAD_BEGIN holds every later request until the barrier has taken effect,
  so a request sent after it sees the new frame, map number and counts.
* A pose dispatched while the map is not valid gets reason bit 3 only, even
  when its map number differs too.
* MAP_COMMIT ends the load whatever its status. After BAD_COUNT the map stays
  not valid until the next LOAD_BEGIN and commit.
* REG_READ of an address not in the map is answered with BAD_ADDRESS and a
  data word of zero. REG_WRITE to a read-only register is ignored and answered
  OK.
* TRACE_READ with a record count (the whole second payload word) of 0 or
  above 256 is answered by the bridge with a one-word BAD_PACKET and is not
  passed to the core.
* A node with allocated children is malformed as a whole when first child
  plus its number of allocated children, less one, reaches the node or brick
  limit, whichever child is visited.
* Index fields are taken modulo their width (11 bits for a brick, 13 for a
  node).
* A header word of 0xFFFFFFFF is idle fill. The parser drops it wherever a
  header is expected. Outside a resynchronization the host keeps such runs
  shorter than 96 words (section 7.6).
