Registers
---------

The register bus runs in the half-rate domain. Registers are 32 bits wide and
word addressed. A read of a write-only bit returns zero, and an address not in
the table is answered with status BAD_ADDRESS. The registers are listed in the
following table.

=======  =====================  ======  ===========  ==============================================
Address  Name                   Access  Reset        Contents
=======  =====================  ======  ===========  ==============================================
0x000    ID                     RO      0x564F5843   identifier
0x001    VERSION                RO      0x00010001   major 31:16, minor 15:0
0x002    STATUS                 RO      0            0 map valid, 1 loading, 15:8 map number,
                                                      16 link up, 31:24 poses in queue
0x003    CONTROL                RW      0            0 clear error counters (self-clearing),
                                                      1 clear link counters (self-clearing)
0x004    PACKET_TIMEOUT         RW      50000        core cycles from a header to its last word
0x005    DRAIN_TIMEOUT          RW      500000       core cycles a response may wait on the bridge
0x006    MAP_INV_PITCH          RO      0            17:0 inverse pitch of the current frame
0x007    MAP_ORIGIN_X           RO      0            origin x of the current frame
0x008    MAP_ORIGIN_Y           RO      0            origin y
0x009    MAP_ORIGIN_Z           RO      0            origin z
0x00A    BANK_CORRECTED         RO      0            corrected brick-word reads
0x00B    BANK_UNCORRECTABLE     RO      0            uncorrectable brick-word reads
0x00C    BANK_LAST_FAIL         RO      0            10:0 brick index, 13:11 bank, 31 valid
0x00D    NODE_CORRECTED         RO      0            corrected node reads
0x00E    NODE_UNCORRECTABLE     RO      0            uncorrectable node reads
0x00F    NODE_LAST_FAIL         RO      0            12:0 node index, 31 valid
0x010    POSES_DONE             RO      0            poses completed since reset
0x011    RESULTS_WRITTEN        RO      0            result packets passed to the bridge
0x012    LINK_LOSSES            RO      0            link losses since reset
0x013    RESULTS_DROPPED        RO      0            results discarded on link loss
0x014    PACKETS_DROPPED        RO      0            partial packets discarded on link loss
0x015    INJECT                 RW      0            error injection, below
0x016    BRICKS_LOADED          RO      0            brick packets taken since load-begin
0x017    NODES_LOADED           RO      0            node payloads taken since load-begin
0x018+n  LINK_MARGINn           RW      0xC00        11:0 margin of link n (n from 0 to 7),
                                                      UQ4.8 voxels
=======  =====================  ======  ===========  ==============================================

LINK_MARGIN0 to LINK_MARGIN7 hold the safety margin that the rasterizer adds
to each half extent of a box (specification, section 3.1), in voxels with
eight fraction bits. A box whose link number (specification, section 2.2) is
n below 8 takes LINK_MARGINn, and a box with a link number of 8 or more takes
the largest of the eight. Bits 31:12 are ignored on write and read as zero.
The margin counts in voxels of the current frame, so a host that loads a map
with a new pitch writes the margins again. Each box takes the value in force
when its pose enters the pose queue (specification, section 6.1).

INJECT flips stored bits of the next word of the type that bit 30 selects,
after the check bits are computed. Bit 31 arms it, bit 30 selects a node (1)
or a brick word (0), bits 6:0 give the first bit position and bits 14:8 the
second, and bits 18:16 the slice of the next brick packet that is hit. The
second flip is applied when bit 15 is set. The other bits are kept as written
and have no effect. INJECT clears bit 31 when the flip has been applied.
