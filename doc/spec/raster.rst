3 Pose transform and conservative rasterization
===============================================

Every step below is exact integer arithmetic on the scaled values of
section 2.1. The RTL and the bit-exact model compute the same integers, in any
order and at any width that holds them exactly. floor, ceil and trunc are
taken on the exact rational value, and trunc rounds toward zero.

3.1 Transform
-------------

The inputs are the record's centre C_k, half extents A_i and rotation entries
R_ki, the map's origin O_k and inverse pitch S, as integers in their units,
and the margin m bound to the box (section 6.1). m is bits 11:0 of the
box's LINK_MARGIN register, in UQ4.8 voxels, so it is a Q.8 value as it
stands. k is a world axis and i a box axis.

======================  ====================================================  =========
Value                   Definition                                            Format
======================  ====================================================  =========
c_k (centre)            floor((C_k - O_k) * S / 2^18), saturated to 20 bits   Q.8
q_i (record extent)     ceil(A_i * S / 2^14)                                  Q.8
d_i (added margin)      min(m, 3072 - q_i) when q_i < 3072, otherwise 0       Q.8
h_i (half extent)       q_i + d_i                                             Q.8
e (error bound)         4                                                     Q.8
W_k (AABB half width)   e + sum over i of ceil(h_i * abs(R_ki) / 2^14)        Q.8
lo_k                    floor((c_k - W_k) / 256)                              integer
hi_k                    floor((c_k + W_k) / 256)                              integer
======================  ====================================================  =========

The centre is saturated to the range from -2^19 to 2^19 - 1, which holds every
centre of a box inside the map. W_k is computed only for a box within the
size cap.

q_i is the record's own half extent, and h_i is the inflated half extent that
every later step uses (W_k, H_j, w_j, brick culling, lo_k and hi_k). d_i is
never negative, so h_i is max(q_i, min(q_i + m, 3072)). The simpler
min(q_i + m, 3072) would be wrong for a record with q_i above 3,072, because
it cuts the half extent below the record's own and the checker would then
test a box smaller than the host's.

3.2 Size cap and map edge
-------------------------

The cap applies to the box's own edges, before the margin and the error
bound are added. A box is oversize when any q_i exceeds 3,080 (12 + 8/256
voxels). The eight counts above 12 voxels are a tolerance for the host's
rounding of a 24-voxel edge to the record's 2^-12 m unit, which moves q_i by
at most 2^-13 m times S, or 8/256 voxel at the largest S. A box is outside when any lo_k is below 0 or
any hi_k is above 511. An oversize or outside box is not rasterized. It is
reported as a hit with its error flag and the reason bit set (section 7.1).
Oversize is tested first, and an oversize box does not test the map edge.
The map edge is tested on the inflated box, so a margin can make a box near
the edge of the map outside.

The margin never takes a half extent above 3,072 (12 voxels), and it adds
nothing to a record whose q_i is 3,072 or more. An inflated box within the
cap is therefore at most 24 voxels a side, or the record's own size when q_i
lies between 3,072 and 3,080, and every h_i is at most 3,080 as before. A box
within the cap has an AABB half width of at most
sqrt(3) x 12.04 + 0.02, or 20.9 voxels, so its AABB spans at most 43 voxels
and 7 bricks an axis. Every coordinate field is sized for 44 voxels, and no
field changes with the margin.

3.3 Error bound
---------------

e covers the difference between the exact inflated box and the box the
checker tests. The exact inflated box has the host's centre and rotation and
the half extents A_i * S / 2^14 + d_i in Q.8. e must be at least the sum of
the following terms, in voxels.

* The centre is rounded down by less than 2^-8 on each axis. Along a slab
  normal u this moves the box by less than the 1-norm of u times 2^-8, at most
  1.7321 x 2^-8, or 0.0068.
* Each rotation entry is within 2^-15 of the exact rotation. For a point of
  the exact box, the projection on a rounded column differs from the half
  extent by at most (h0 + h1 + h2) x sqrt(3) x 2^-15, or 0.0019 at the cap.
* The AABB moves by less than 2^-8 from the centre and by at most
  3 x 12.04 x 2^-15 from the rotation entries, 0.0050 in all.

The slab sum is 0.0087 voxel, so e is 4/256 (0.0156) voxel. The half extents
and every product are rounded outward, so they add nothing. The inverse pitch
adds nothing because it defines the frame (section 2.1).

The terms are taken with the inflated half extents. Every h_i is at most
3,080, or 12.04 voxels (section 3.2), so h0 + h1 + h2 is at most 36.1 voxels
with any margin, as without one. The rotation term stays at
36.1 x 1.7321 x 2^-15 = 0.0019 and the AABB term at
0.0039 + 36.1 x 2^-15 = 0.0050, and e holds unchanged.

3.4 Slabs
---------

Slab j is the pair of planes normal to the box's axis j. Its normal is
u = (ux, uy, uz) = (R_0j, R_1j, R_2j). A voxel whose centre is p may touch the
box only if abs(u . (p - c)) <= H_j, with

* r_j = ceil((abs(ux) + abs(uy) + abs(uz)) / 2^7), the voxel's half projection in Q.8;
* H_j = h_j + r_j + e.

For a voxel row (y, z) the test is linear in x. A slab is applied in span mode
when 8 abs(ux) > abs(uy) and 8 abs(ux) > abs(uz). Otherwise it is nearly perpendicular to x
and is applied in gate mode, as a test of the whole row. The per-box
coefficients are the following.

=========  =================================================  ================================================
Value      Span mode                                          Gate mode
=========  =================================================  ================================================
ky_j       trunc(-uy * 2^14 / ux)                             uy
kz_j       trunc(-uz * 2^14 / ux)                             uz
b_j        c_x - 128                                          0
w_j        ceil(H_j * 2^14 / abs(ux)) + 1                     H_j + ceil(abs(ux) * (W_x + 256) / 2^14)
=========  =================================================  ================================================

ky and kz are Q.14 values below 8 in magnitude in span mode. w_j is Q.8 and is
saturated to 2^20 - 1. Only a malformed rotation can reach that limit.

3.5 Row spans
-------------

For row (y, z), with dy = 256y + 128 - c_y and dz = 256z + 128 - c_z in Q.8,
the slab value is

    v_j = b_j * 2^14 + ky_j * dy + kz_j * dz      (Q.22)

In span mode the slab allows x from ceil((v_j - w_j * 2^14) / 2^22) to
floor((v_j + w_j * 2^14) / 2^22). In gate mode it allows every x when
abs(v_j) <= w_j * 2^14, and none otherwise. The row's span is the intersection of
the three slabs' ranges with lo_x to hi_x. A row outside lo_y to hi_y or lo_z
to hi_z is empty.

The mask of brick (bx, by, bz) in z-slice k has bit 8r + i set when
8bx + i lies in the span of row (8by + r, 8bz + k). A word whose mask is zero
is not issued.

In span mode the truncation of ky and kz moves the span centre by less than
2^-14 x (abs(dy) + abs(dz)) voxel. Rows within the AABB have abs(dy) and abs(dz) below
22 voxels, so the shift is below 0.003 voxel, and the extra count in w_j
(0.0039 voxel) covers it. In gate mode abs(x + 0.5 - c_x) is below W_x + 0.5 for
every x from lo_x to hi_x, so the term abs(ux) (W_x + 1) covers the x part of the
test.

3.6 Brick culling
-----------------

A brick is examined only when it lies within lo_k >> 3 to hi_k >> 3 on every
axis and it passes all three slabs at brick level:

    abs(sum over k of u_k * (2048 b_k + 1024 - c_k)) <= H_j * 2^14 + 896 (abs(ux) + abs(uy) + abs(uz))

Both sides are Q.22. 2048b + 1024 is the brick centre in Q.8, and
896 = 3.5 x 2^8 is the distance from the brick centre to its farthest voxel
centre, so every voxel centre that passes slab j lies in a brick that passes
it too.

3.7 Conservativeness
--------------------

The guarantee is stated against the exact inflated box of section 3.3. If
voxel V touches that box, then with the rounded centre and rotation V passes
every exact slab test with bound H_j and lies within lo to hi on every axis
(section 3.3). Its brick then passes section 3.6, and its row span contains it
(section 3.5). A box whose exact inflated box touches an occupied voxel is
therefore always reported as a hit. d_i is never negative, so the exact
inflated box contains the host's box as sent, and a box that touches an
occupied voxel is reported as a hit with any margin. The converse is not
true: the unused separating axes, e, r_j and the outward rounding add false
hits, whose rate against the exact inflated box is measured by the model
(section 10).
