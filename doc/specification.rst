BUSHTIT-VMC specification
=========================

BUSHTIT-VMC takes triangles from the geometry stage and sends one copy of each to every view named in its 16-bit view
mask. A copy passes through one vertex lane (lens-matched w, inside tests, reciprocal, viewport transform, snap) and a
setup stage that builds exact integer edge equations, culls, and packs a 256-bit record for the rasterizer of its view.
Copies that cross the near plane or the guard band leave unmodified on a separate clip port. The block is one flat hard
macro, ``bushtit_vmc``, in ASAP7, closed at 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, and at 1.2 GHz in release 1.2.

What is visible at the ports and registers is given in the interface document (doc/interface.rst). This document fixes
the function of every unit, the arithmetic bit for bit, the internal boundaries between units, and the sizes and margins
that follow from the targets.

Releases
--------

======= ========================================================================================================
release change
======= ========================================================================================================
1.0     the block as first signed off
1.1     per-view winding: ``front_cw`` (view-state bit 207) selects clockwise front faces for a view and version,
        and the commit check leaves that bit out. Made as a functional ECO on the 1.0 layout.
1.2     a 1.2 GHz speed grade of 1.1 with the same function, RTL and testbench, laid out again with ``core_clk`` at
        833 ps. A drop-in for 1.0, with its outline, pins, pin order and layers (see Release 1.2 budgets).
T1.0    derivative T, the function of 1.1 at 1.0 GHz laid out for the tall slot of the six-cluster die, with an
        outline 1.5 times as tall as it is wide, its own pin edges and floorplan (see Derivative T). A separate part
        with its own release line, not a successor of 1.2.
1.3     the 1.x line's production base: the function, RTL and testbench of 1.1 at 1.0 GHz, laid out again in 1.0's
        outline, rows, macro places and pins as a drop-in, with clusters of spare cells (see Releases 1.3 and 1.3.1).
1.3.1   KEEP_ZERO, CURRENT_VERSION bit 8: zero-area copies may be sent to the rasterizer instead of culled. Made on
        1.3's final layout in metal alone, on its spare cells.
1.4     the function of 1.3.1 with less standard-cell power, laid out again on 1.3's floorplan and spare rules as a
        drop-in for 1.0 (see Release 1.4).
======= ========================================================================================================

Where a rule differs between releases, the text names the release. Ports, register map, resets, and latency and
throughput in cycles are the same in all seven; release 1.3.1 adds one register field, KEEP_ZERO, which release 1.4
keeps. An entry with ``front_cw`` clear behaves alike in all seven, releases 1.2, T1.0 and 1.3 behave exactly as
release 1.1, release 1.3.1 behaves exactly as release 1.1 while KEEP_ZERO is 0, and release 1.4 behaves exactly as
release 1.3.1 at every port.

Number formats
--------------

FP32 is IEEE 754 binary32. Every FP32 input of every operation below is read with denormals taken as zero of the same
sign. Rounding is to nearest, ties to even, unless a step says otherwise. Tininess is judged after rounding to 24 bits
with an unbounded exponent: a result whose rounded magnitude is below 2^-126 is returned as +0, so an exact result in
[2^-126 - 2^-150, 2^-126 - 2^-151) gives +0. Every zero result of ``fmul`` and ``fdp`` is +0, including products of a
negative zero. A NaN result is always the quiet NaN 0x7FC00000. Infinities follow IEEE 754 unless a step says otherwise.
A result that rounds above the largest finite value is infinity of its sign.

Fixed-point screen coordinates are 24-bit two's complement with 8 fraction bits (16.8), so one unit is 1/256 pixel.

Primitive and view-state layout
-------------------------------

``in_prim`` holds vertex k (k = 0, 1, 2) at bits [128k+127:128k]. Inside a vertex, x is [31:0], y [63:32], z [95:64] and
w [127:96]. The view mask is [399:384] (bit v selects view v) and the attribute handle [415:400].

A view-state word is 256 bits, addressed by {version[1:0], view[3:0]}, and is written as eight 32-bit words:

==== ======== ==============================================
word bits     field
==== ======== ==============================================
0    31:0     A, lens-matching coefficient on x (FP32)
1    63:32    B, lens-matching coefficient on y (FP32)
2    95:64    scale x, sx (FP32)
3    127:96   scale y, sy (FP32)
4    159:128  offset x, ox (FP32)
5    191:160  offset y, oy (FP32)
6    206:192  scissor xmin (pixels, at most 16383)
6    207      ``front_cw``, front faces wind clockwise (release 1.1)
6    223:208  scissor ymin
7    239:224  scissor xmax
7    255:240  scissor ymax
==== ======== ==============================================

Every scissor bound must lie in [0, 16383], so that a bounding box fits the record's 14-bit fields. A commit of an entry
with a larger bound gets ERROR and leaves the macro as it was (see the interface document, ERROR responses). Release
1.0 checks bits [15:14] of all four fields, so it also refuses an entry with ``front_cw`` set. Release 1.1 checks bit
[14] of xmin and bits [15:14] of the other three fields.

``front_cw`` is part of the versioned entry, so it changes for a view exactly where the version does, together with
the viewport that needs it. It is set for a view whose viewport is mirrored (a negative scale on one axis), since such
a view reverses the winding of every triangle.

Vertex lane
-----------

The lane takes one vertex per cycle (per two cycles with ``MUL_SHARE`` = 2) and never stalls. For each vertex it
computes, in this order:

1. ``w' = fdp(w, A, x, B, y)``
2. the six inside tests on x, y, z and w'
3. ``r = recip(w')``
4. ``nx = fmul(x, r)`` and ``ny = fmul(y, r)``
5. ``X = fixvp(nx, sx, ox)`` and ``Y = fixvp(ny, sy, oy)``, the snapped 16.8 coordinates

Dot product
~~~~~~~~~~~

``fdp(w, A, x, B, y)`` is the exact real value of w + A*x + B*y, rounded once to FP32. There is no intermediate rounding
of either product or of the partial sum.

- A NaN operand, a product of zero and infinity, or a sum of infinities of opposite signs gives NaN.
- Otherwise an infinite product or an infinite w gives infinity of its sign.
- An exact zero sum gives +0.

Implementation note: a window with one sticky bit per term is not enough. It fails when the two smaller terms both
reach below the window and nearly cancel (w = 0x98EB477C, A = 0xD1800100, x = 0x518A4000, B = 0xB0910E52,
y = 0xA7CF9D5B gives 0xE38A4115, where the window gives 0xE38A4114), and when the two larger terms cancel exactly
(w = 0xFA760EBE, A = 0x3F800000, x = 0x7A760EBE, B = 0x4403B671, y = 0xA678BFE9 gives 0xAAFFF6F5, not 0xAAC00000). The
RTL uses a 103-bit window. When the second-largest term lies more than 49 places below the largest, the two smaller
terms are shifted up together, so that at most one term can lose bits. An exact cancellation of the two larger terms is
detected, and the third term is then rounded alone.

With ``MUL_SHARE`` = 2, A*x and B*y go through one multiplier on alternate cycles. Each product needs its own alignment,
so the first product's carry-save pair is held in registers until the second arrives, rather than added into the second
product's tree.

Multiply
~~~~~~~~

``fmul(a, b)`` is the IEEE product rounded to FP32 under the rules above (denormal inputs as zero, tiny results +0,
NaN for a NaN operand or zero times infinity).

Reciprocal
~~~~~~~~~~

``recip(v)`` is defined by this algorithm. Let v = (-1)^s * 1.f * 2^(e-127) with biased exponent e and 23-bit fraction f.

Special values:

============================== ===========================
input                          result
============================== ===========================
NaN                            0x7FC00000
+0 or -0 (denormals included)  infinity with the sign of v
infinity                       zero with the sign of v
e >= 253 (abs(v) >= 2^126)     zero with the sign of v
============================== ===========================

These signed zeros and infinities are exceptions to the +0 rule above. They are not visible at the ports, since a
product with a zero operand is +0.

Otherwise, with i = f[22:16] (7 bits), t = f[15:0] (16 bits) and K = 128 + i:

- The seed table has 128 entries of two constants, computed with integer arithmetic:
  ``C0[i] = floor((2^28 / K + 1) / 2)``, which is round(2^27 / K), 21 bits;
  ``C1[i] = floor((2^35 / (K*(K+1)) + 1) / 2)``, which is round(2^34 / (K*(K+1))), 20 bits.
  The table is the chord of 1/m over the segment [K/128, (K+1)/128).
- Seed: ``Y0 = C0[i] - ((t * C1[i]) >> 23)``, an unsigned value with 20 fraction bits (u1.20).
- Mantissa: ``M = {1, f}``, 24 bits, u1.23.
- Newton-Raphson step, all values unsigned:
  ``P = (M * Y0) >> 13`` (u2.30, the low 13 bits of the 44-bit product are dropped);
  ``E = 2^31 - P`` (u2.30, 2.0 - P);
  ``Y1 = Y0 * E`` (53 bits, u3.50).
- Normalize: if ``Y1 >= 2^50`` the significand is ``Y1[50:27]`` and the biased result exponent is 254 - e; otherwise the
  significand is ``Y1[49:26]`` and the biased exponent is 253 - e. The significand is truncated, not rounded. The sign
  is s.

For every normal v with abs(v) < 2^126 the result r satisfies abs(r - 1/v) < (1 + 2^-7) ulp(r), with ulp(r) the weight
of the last significand bit of r. Over all 2^23 significands the error lies between -1.0039 and +0.0145 ulp. It passes
1 ulp below 1/v for 272 significands in 77 of the 128 segments, because the seed's chord error and the truncation of the
result add up (v = 0x3F808000 gives r = 0x3F7F00FE, -258/257 ulp). The testbench checks the bound on the model over
random and boundary inputs.

Viewport and snap
~~~~~~~~~~~~~~~~~

``fixvp(n, s, o)`` gives the 16.8 coordinate:

1. If n, s or o is NaN, or n*s is zero times infinity, the result is 0.
2. Let p be the exact product n*s (denormal inputs as zero). Clamp p and o each to [-2^20, +2^20]; an infinity clamps to
   the bound of its sign.
3. Round the exact sum p + o to a multiple of 2^-8, ties to even, giving an integer count q of 1/256 pixel.
4. Saturate q to [-2^23, 2^23 - 1]. X is q as 24-bit two's complement.

Implementation note: the clamped terms fit a fixed-point frame from 2^21 down to 2^-60. Where one term has bits below
that frame, replacing them by a single half-LSB of the frame keeps the rounding exact; when both terms have such bits
both lie below 2^-12 and the result is 0.

Inside tests and the clip decision
----------------------------------

For each vertex the lane evaluates six inside tests, bit j set when the test passes. Comparisons are exact comparisons of
FP32 values (after denormals are flushed); any comparison with a NaN is false.

=== ================= =====================================
bit test              meaning
=== ================= =====================================
0   w' > 0            in front of the eye
1   x <= 2w'          right guard band
2   -x <= 2w'         left guard band
3   y <= 2w'          top guard band
4   -y <= 2w'         bottom guard band
5   z >= 0            near plane (-0 passes)
=== ================= =====================================

2w' is exact: it is w' with the exponent raised by one, and infinity for every w' of biased exponent 254.

The clip port carries x, y and z as the raw input bits (denormals and NaN payloads pass unchanged) and w' as the dot
product's result. A killed vertex has w' = +0 when A and B are finite, and NaN otherwise; it fails test 0 either way. A
vertex with w' = +infinity can pass all six tests. It then snaps to the rounded offsets (ox, oy), or to 0 where x or y
is infinite, since infinity times zero is NaN.

Per copy, with the codes of its three vertices:

- If every vertex passes every test, the copy goes on to setup.
- Otherwise, if some test fails on all three vertices, the copy lies wholly outside that plane. It is dropped (trivial
  reject) and its raster credit is returned.
- Otherwise the copy leaves on the clip port with x, y, z and w' of its three vertices, its view, version and handle, and
  its raster credit is returned.

A killed vertex (all zeros) has w' = +0 and fails test 0.

Setup
-----

Setup takes the snapped vertices (Xk, Yk) of an all-inside copy, with its scissor, view, version and handle.

- Edges, exact 25-bit two's complement: ``A0 = Y0 - Y1``, ``B0 = X1 - X0``, ``A1 = Y1 - Y2``, ``B1 = X2 - X1``.
- Doubled signed area, exact 50-bit two's complement: ``D = A0*B1 - A1*B0``.
- Culls, in this order of precedence, each returning the raster credit:

  - zero area: D = 0, and in release 1.3.1 KEEP_ZERO is 0;
  - back face: D != 0, the copy is not front-facing, and bit v of the CULL_BACK register is set;
  - scissor: the box below is empty.

  Release 1.3.1: with KEEP_ZERO set, a zero-area copy is not culled for its area. It is still culled when its box
  is empty, never as a back face, and otherwise goes to the raster port like any other copy and spends its credit
  there. Its record has an area field of +0.0 (0x00000000) and ``front`` 0. The back-face cull needs D != 0 in the
  logic as well as here: D = 0 can come with the sign of the first product set (vertices (2,0), (1,0), (0,0) give a
  zero with no borrow), so a cull on "not front-facing" alone would drop such a kept copy on some vertex orders and
  windings. KEEP_ZERO serves rasterizers that cover degenerate triangles conservatively.

- Facing. In release 1.0 a copy is front-facing when D > 0. In release 1.1 it is front-facing when D != 0 and
  (D > 0) differs from the entry's ``front_cw``, so a view with ``front_cw`` set takes D < 0 as front-facing. An entry
  with ``front_cw`` clear behaves in release 1.1 exactly as in release 1.0. A zero-area copy is neither front- nor
  back-facing.
- Bounding box in whole pixels. With ``floor(c) = c >>> 8`` (arithmetic shift), and each scissor bound taken from bits
  [13:0] of its field (a committed entry has none above 16383): ``xmin = max(sc_xmin, floor(min Xk))``,
  ``xmax = min(sc_xmax, floor(max Xk))``, and y alike. The box is empty when xmin > xmax or ymin > ymax. In a record all
  four values lie in [0, 16383] and fill 14 bits. An entry that was never committed since power-up holds unknown bits,
  and copies must not use it.
- The area field is D converted to FP32, rounded to nearest even (D is an integer, so the conversion is exact below
  2^24). D = 0 gives +0.0; before release 1.3.1 no such record is ever sent, since every zero-area copy is culled.

Raster record
~~~~~~~~~~~~~

========== ========= =====================================
bits       field     value
========== ========= =====================================
23:0       x0        X0, 16.8
47:24      y0        Y0, 16.8
72:48      a0        A0
97:73      b0        B0
122:98     a1        A1
147:123    b1        B1
179:148    area      D as FP32
193:180    xmin      pixels
207:194    ymin
221:208    xmax
235:222    ymax
251:236    handle    attribute handle
252        front     front-facing (see Setup)
254:253    version   view-state version of the copy
255        reserved  0
========== ========= =====================================

A2 = -(A0 + A1) and B2 = -(B0 + B1), and vertices 1 and 2 follow exactly from vertex 0 and the edges. No depth plane is
sent. Depth and attributes are formed downstream from the handle, view and version.

Store, per-view FIFOs and scheduling
------------------------------------

Store
~~~~~

The store is a circular buffer of 256 entries. Three 256x128 macros hold vertex 0, 1 and 2 of each entry, and one 256x32
macro holds the view mask [15:0] and handle [31:16]. An entry is allocated in order at intake and retired in order. The
tail entry retires when every view in its mask has popped it and its last store read is done. The tail's mask is read
once from the macro and held in flops, because that macro has no spare access slot at full rate.

A primitive with an empty mask is dropped in its turn without taking a store entry, so it holds an intake entry while a
primitive ahead of it waits. The intake writes and pushes one primitive at a time. Its store writes take one cycle, or
up to two while copies are issued, and then each view of its mask whose FIFO is not empty takes one push cycle outside
pop cycles. While the store and the FIFOs have room and no copies are issued, a primitive of one view is therefore taken
at least every two cycles, and one of n views at least every 1 + n cycles.

Per-view FIFOs
~~~~~~~~~~~~~~

One 256x32 macro holds sixteen FIFOs of sixteen entries, at address {view, slot}. An entry is the store index [7:0] and
the state version [9:8]. Each view's head entry is held in flops beside the scheduler, so an issue does not wait for a
macro read. FIFO order is primitive order, so each view's copies leave in primitive order.

Every macro has one port and its read data is valid only in the cycle after the read, when it is captured. A fixed slot
plan counts frame cycles from the issue register:

================== =============================================================================================
macro              slots
================== =============================================================================================
vertex macro k     copy read in vertex slot k (cycle ``k*MUL_SHARE`` of the copy); intake writes vertex k in any
                   other cycle
mask/handle macro  handle read in cycle 0; otherwise the intake write, then the tail-mask read (all three slots
                   are used at full rate)
FIFO macro         head refill read only in the cycle of a pop; a push to an empty view goes straight into its
                   head flops; other pushes wait until the store writes are done and skip pop cycles
view-state macro   copy read in cycle 0; committed AHB writes take the other cycles
================== =============================================================================================

The intake holds two primitives. A primitive waits there until the store has a free entry and each FIFO of its mask has
room, and ``in_ready`` falls only when both intake entries are full.

Scheduler and credits
~~~~~~~~~~~~~~~~~~~~~

- A view is eligible when its FIFO is not empty and it holds at least one raster credit. The scheduler picks among
  eligible views by round robin, starting after the last view issued, at most one copy every ``3*MUL_SHARE`` cycles.
- A credit is taken at issue. A copy that is culled, trivially rejected or sent to the clip port returns its credit
  inside the block. Each ``core_clk`` cycle with ``rast_credit[v]`` high returns one credit of view v, so credits
  returned back to back hold the bit high.
- Each view has 16 credits in a 5-bit counter, reset to 16. In one cycle a counter can take one issue, one outside return
  and two inside returns. A count that would pass 16 stays at 16 and sets the view's sticky bit in CREDIT_ERROR.
- The scheduler issues only while the clip buffer's occupancy plus the copies still undecided is below its depth.

Clip buffer
~~~~~~~~~~~

The clip buffer holds whole copies (three vertices of x, y, z, w', plus view, version and handle) in order. Its depth is
the number of copies undecided at full rate plus two (see Sizes and margins), so full rate holds while one clipped copy
waits for ``clip_ready``. The lane never stalls.

View state and registers
------------------------

The view-state macro (64x256) is addressed by {version, view}. Each copy reads its word once, at issue. Writes come over
AHB-Lite on ``fab_clk`` and are committed on ``core_clk`` (see the interface document for the register map and the rules).

- Each AHB transfer crosses to the core as a held address and data word under a four-phase request and acknowledge, each
  through a two-flop synchronizer.
- The core keeps a 256-bit staging word tagged with its {version, view} and a mask of the words written. A write to a
  word of another entry starts the staging afresh. The write of word 7 commits the entry to the macro only when the other
  seven words of the same entry are staged; otherwise it gets ERROR and changes nothing.
- A primitive takes the current version at intake, and all its copies use it. Per-version counts rise by the number of
  copies at the intake handshake and fall by one as each copy leaves the block: when it is trivially rejected at the
  clip decision, culled in setup, or transferred on the raster or clip port. A copy's version goes with it to either
  port, so a count of zero means that no copy of that version is anywhere in the block. Up to four copies can leave in
  one cycle (a reject, a cull, a raster transfer and a clip transfer), and each count takes them all. A view-state write
  to the current version, or to a version whose count is not zero, gets ERROR and changes nothing.

The register map, the staging and error rules and the AHB-Lite behaviour, including what happens at either reset, are
given in the interface document.

Resets
------

Each clock domain has its own reset synchronizer (asynchronous assert, synchronous release, two flops). These flops are
the only ones without scan. The synchronizer's output falls at any time in a cycle, so it goes through a two-flop
synchronizer of ordinary flops on the same clock, and only that result, the domain's reset, is used: by port gates,
synchronous resets and clock-gate enables alike. A domain therefore enters reset on a clock edge, the second or third
rising edge after its reset port falls, and leaves it on the fourth or fifth after the port rises. No signal that
changes between edges reaches a port or a flop's D pin.

All other flops that need a reset use a synchronous reset from the domain's reset; datapath flops have none. A flop
with a reset is never behind a clock gate that the reset can hold shut: valids, counters and pointers sit on the free
clock, or the reset is ORed into their gate's enable.

``in_ready``, ``rast_valid`` and ``clip_valid`` are their flops ANDed with the core domain's reset, so the ports and the
logic behind them enter reset on the same edge. A transfer on an earlier edge completes as usual and is then lost with
the rest of the core's state; none completes while the core is in reset.

Core reset alone empties the store, FIFOs, lane and clip buffer, sets every credit counter to 16, clears the staging word
and the version counts, and sets CURRENT_VERSION and CULL_BACK to 0. The view-state macro keeps its contents. Credit pulses are
ignored while the core is in reset. The rasterizers' queues must be reset with ``core_rst_n``.

Fabric reset alone holds ``ahb_hreadyout`` low, so the bus takes no transfer to completion while the bridge is in
reset. A data phase that the reset interrupted, or that began while the bridge was in reset, is answered with ERROR
when the bridge leaves reset. A transfer already seen by the core may still complete in the core. The first transfer
after the reset waits until the acknowledge of the earlier one has fallen. A fabric reset during which ``core_rst_n`` is
low at any time is one of the whole bus until the bridge leaves reset, as at power-up: the bridge owes no response, and
the master offers the block no address phase until the bridge has left reset.

Minimum reset widths: ``core_rst_n`` and ``fab_rst_n`` must each stay low for at least 8 cycles of ``fab_clk`` (20 ns)
and 8 cycles of ``core_clk``. Within that time the bridge sees the core reset through its own synchronizer, answers the
pending transfer with ERROR and withdraws its request, and the core sees the request fall before it leaves reset.

Unit boundaries
---------------

These are the internal interfaces between units, fixed so that units can be written apart. All run on ``core_clk``
except ``vmc_ahb``. ``rst_n`` is the core domain's reset (see Resets), used synchronously. ``test_en`` is ``scan_en``, the clock
gates' test enable.

Copy tag
~~~~~~~~

A copy carries a 22-bit tag: view [3:0], version [5:4], handle [21:6].

``vmc_lane``
~~~~~~~~~~~~

Instantiates ``vmc_fdp``, ``vmc_clipcode``, ``vmc_recip``, ``vmc_viewport`` and ``vmc_snap``.

============== ==== ====== =======================================================
port           dir  width  meaning
============== ==== ====== =======================================================
in_valid       in   1      a vertex enters
in_vertex      in   2      its number in the copy (0, 1, 2)
in_data        in   128    x, y, z, w
in_state       in   256    view-state word, valid with vertex 0 only
in_tag         in   22     copy tag, valid with vertex 0 only
code_valid     out  1      a vertex leaves the inside tests, LANE_CODE_LAT after entry
code_vertex    out  2
code_inside    out  6      the six tests, bit set when passed
code_data      out  128    x, y, z, w' of the vertex
code_tag       out  22     valid with vertex 0
out_valid      out  1      a vertex leaves the lane, LANE_DEPTH after entry
out_vertex     out  2
out_x, out_y   out  24     snapped X and Y
out_inside     out  6
out_tag        out  22     valid with vertex 0
out_scissor    out  64     view-state bits [255:192], valid with vertex 0
============== ==== ====== =======================================================

Vertices of one copy enter at consecutive vertex slots (every cycle, or every second cycle with ``MUL_SHARE`` = 2), and
copies at least ``3*MUL_SHARE`` cycles apart. The view-state fields are held once per copy in the lane, not per vertex.

``vmc_setup``
~~~~~~~~~~~~~

Inputs are the lane's ``out_*`` signals and ``cull_back[15:0]``. Outputs, ``SETUP_LAT`` cycles after the third vertex:
``rec_valid``, ``rec_view[3:0]``, ``rec_data[255:0]``; and ``cull_valid``, ``cull_view[3:0]`` and ``cull_version[1:0]`` for a copy culled in setup.
A copy that is not all-inside is dropped in setup without a cull pulse, since its credit was returned at the clip
decision.

``vmc_clip_out``
~~~~~~~~~~~~~~~~

Inputs are the lane's ``code_*`` signals and ``clip_ready``. Outputs: the clip port, ``decided`` (a pulse for every copy
as its third vertex's codes arrive), ``ret_valid``/``ret_view[3:0]`` (credit returned on a trivial reject or a clipped
copy), ``occupancy`` (copies held in the buffer), and two registered pulses for the version counts: ``rej_valid`` and
``rej_version[1:0]`` for a trivial reject, ``sent_valid`` and ``sent_version[1:0]`` for a clip-port transfer.

``vmc_rast_out``
~~~~~~~~~~~~~~~~

Registers ``rec_*`` into ``rast_valid``, ``rast_view`` and ``rast_record`` at the east edge, and captures ``rast_credit``
into reset flops there, giving ``credit_return[15:0]`` to the scheduler one cycle later.

``vmc_vstate``
~~~~~~~~~~~~~~

Wraps the view-state macro. Read port: ``rd_en``, ``rd_addr[5:0]``, ``rd_data[255:0]`` valid in the cycle after
``rd_en``. Write port: ``wr_req``, ``wr_addr[5:0]``, ``wr_data[255:0]`` held until ``wr_ack``, a one-cycle pulse in the
cycle the macro is written. A write takes only a cycle with no read.

``vmc_regs`` and ``vmc_ahb``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vmc_ahb`` is the AHB-Lite slave on ``fab_clk``. ``vmc_regs`` keeps the registers and staging word on ``core_clk``. To
the rest of the core, ``vmc_regs`` gives ``cur_version[1:0]`` and ``cull_back[15:0]`` and the view-state write port, and
takes ``ver_inc_valid``, ``ver_inc_version[1:0]``, ``ver_inc_count[4:0]`` (copies of the primitive accepted, 1 to 16),
``ver_dec_valid[3:0]``, ``ver_dec_version[7:0]`` (version of copy i in bits [2i+1:2i]) and ``credit_err_set[15:0]``.
The four decrements are a trivial reject from ``vmc_clip_out``, a cull from ``vmc_setup``, the raster port's
``rast_valid`` and a clip-port transfer, each with its copy's version.

Package
~~~~~~~

``vmc_pkg`` holds ``MUL_SHARE`` (1 or 2) and the depths that follow from it: ``COPY_CYCLES``, ``LANE_CODE_LAT``,
``LANE_DEPTH``, ``SETUP_LAT`` and ``CLIP_DEPTH``.

Clocks, scan and power
----------------------

Clocks
~~~~~~

``core_clk`` (1.0 GHz) enters at the north edge and drives one tree. The SRAM clock pins are taken off the net before
the tree is built and hung on the register tree afterwards, about 20 ps ahead of the registers' mean arrival, because
the tree builder would otherwise give them a separate tree clocked far earlier than the flops. ``fab_clk`` (400 MHz)
drives a small tree in the bridge. The only paths between the domains are the bridge's synchronizers and held words.
They are bounded by ``set_max_delay`` of 1 ns, without clock latency, and have no hold check.

Pipeline and datapath flops sit behind ``vmc_icg`` gates enabled from registered stage valids. About 146 gates cover
98% of the flops in synthesis. Valids, counters and pointers sit on the free clock, so no reset is held off by a gate.

Port budgets are counted from the mean clock arrival at the registers, so the constraints are read again after the
tree is built. With 650 ps outside each way, the raster port leaves about 320 ps inside the block after uncertainty
and derate, so ``rast_*`` outputs and the credit capture flops are placed against the east edge and only a flop stands
between port and logic.

Scan
~~~~

Every flop but the six reset-synchronizer flops is replaced by a scan flop after the floorplan (the library's scan flops
have no asynchronous reset). Eight chains are stitched after the first global placement, by clock-gate branch and
then by location, so that neighbours in a chain share their clock path and the shift paths need little hold repair.
The fabric-domain
flops form chain 7 on their own, so no chain mixes domains, and no chain ends on a synchronizer's first stage. The
library's scan flop has only an inverted output, so each chain inverts at every flop. ``scan_en`` reaches the scan
flops through a buffer tree and is the test enable of every clock gate. In the ``shift`` mode both clocks run at
100 MHz with ``scan_en`` held at 1.

Power
~~~~~

There is one supply pair. Cell rails are on M1 and M2. Narrow vertical M5 straps tie the rails to a mesh of 1.6 um
straps at a 10.8 um pitch on M8 and M9, and the M9 straps are the block's supply pins. Over the macros the M5 straps
run at a 4.32 um pitch to reach the macros' M4 pins. Signals stay on M2 to M7. Static drop is limited to 3% per rail at
SS, with 3 mW assumed for each 256x128 and 64x256 macro and 1.5 mW for each 256x32.

Standard cells are LVT. SLVT is allowed where timing needs it, up to 28% of cells.

Floorplan
~~~~~~~~~

The outline is a rectangle 1.5 times as wide as tall, sized so that standard cells and macros fill 54% of the core at
the floorplan. With the synthesized netlist (8,101 um2 of cells with ``MUL_SHARE`` = 1) and 6,472 um2 of macros,
the core is 201.3 x 134.2 um and the die 203.5 x 136.4 um (27,744 um2).

- North: all six macros in one row against the north edge, west to east in the order of the data flow: the three
  vertex macros, the mask/handle and FIFO macros, then the view-state macro. Each is mirrored (FN) so that its pins face
  east into a channel of 5.4 to 7.6 um, which takes its pin escapes and the hold buffers of its inputs. No column holds
  two macros, so the row takes 84 um of the core's height. Soft blockages keep the placer out of the channels.
- The bridge and registers sit east of the view-state macro, under the AHB pins.
- West: the intake registers against the intake pins. The lane runs west to east under the macro row, and setup and
  the raster output flops sit against the east edge. The clip buffer is placed above the clip pins on the south edge.
- Pins: intake on the west edge, raster port on the east, clip port on the south, and AHB-Lite, clocks, resets and scan
  on the north, all on M4 to M7.

Sizes and margins
-----------------

Latency
~~~~~~~

The bound is 40 cycles from the intake handshake to the first raster record, with the pipe empty.

================================================ ================= =================
step                                             ``MUL_SHARE`` = 1 ``MUL_SHARE`` = 2
================================================ ================= =================
intake register, store write and FIFO push       2                 2
issue from the held head entry, store read       2                 2
first vertex into the lane                       1                 1
other two vertices                               2                 4
lane (dot product, reciprocal, viewport, snap)   18                20
setup after the third vertex                     7                 8
output register                                  1                 1
total                                            33                38
================================================ ================= =================

Clip buffer depth
~~~~~~~~~~~~~~~~~

A copy is undecided from issue until its third vertex's codes leave the lane: 2 + 1 + 2 + LANE_CODE_LAT cycles, 11 with
``MUL_SHARE`` = 1. At one copy every three cycles that is four copies, so the depth is six.

Credits
~~~~~~~

A credit is away from issue to the rasterizer's return: about 31 cycles to the record and a few more for the round trip
across the cluster, about 36 in all. At one copy per three cycles one view needs 12 credits in flight; it has 16, the
depth of its rasterizer's queue.

Cell budget
~~~~~~~~~~~

The first plan gave the block about 50,000 placed cells. That figure came before the lane's arithmetic was written
and is replaced by the budget below, which is derived by unit from synthesis with ``MUL_SHARE`` = 1, the only setting
that meets the partial-load power limit. The units are counted in a synthesis that keeps them apart (``make size``).
The flat netlist that the layout starts from has 1.2% fewer cells, because logic is shared across unit borders.

=================================== ======== ======== ======== ============
unit                                cells    flops    logic    clock gates
=================================== ======== ======== ======== ============
lane                                31,975   5,519    26,404   52
setup                               7,464    1,492    5,962    10
intake, store and FIFOs             5,914    1,590    4,286    38
scheduler                           2,071    597      1,468    6
clip and raster outputs             5,022    2,760    2,240    22
bridge, registers and view state    1,442    510      913      19
reset synchronizers and top         30       8        22       0
units kept apart                    53,918   12,476   41,295   147
flat synthesis                      53,274   12,476   40,651   147
=================================== ======== ======== ======== ============

The lane holds 60% of the cells. Its dot product, reciprocal and two viewport and snap paths are built of wide FP32
multipliers and adders, and each pipeline stage carries its vertex's data on. Flops are 23% of the cells, and the clip
buffer alone holds 2,483 of them for its six copies of three vertices.

The layout adds buffers of five kinds. Scan needs no cells of its own, because each flop is swapped for its scan twin,
but ``scan_en`` reaches 12,476 flops and 147 clock gates through its own buffer tree.

=================================== ======== ================================================================
layout cells                        cells    what sets the count
=================================== ======== ================================================================
clock tree                          782      two clocks, 147 gated branches and the six macro clock pins
scan enable tree                    548      fan-out of ``scan_en``
port buffers                        494      ports that meet any cell but a buffer or inverter
hold buffers                        1,970    intake inputs and SRAM inputs, which sit close to their drivers
setup and slew repair               1,290    long wires across the lane and to the raster port
other repair copies                 108      cells that repair copies or renames
synthesized cells removed           -370     cells that repair replaced
placed cells                        58,096   the budget of the block
=================================== ======== ================================================================

The budget is therefore 53,300 cells from synthesis and about 4,800 from the layout, 58,100 in all, against the
sign-off ceiling of 100,000. A change in the RTL that moves the synthesized count by more than 2% asks for a new
outline.

Release 1.1 adds 33 cells to the 58,096 of release 1.0: the 11 registers that carry ``front_cw`` (one in the
scheduler, seven in the lane, three in setup) and 22 logic cells for the read slice, the facing XOR, the cull and the
commit check. They are placed in fill, so the outline does not change.

Release 1.2 budgets
-------------------

Release 1.2 runs ``core_clk`` at 833 ps (1.2 GHz). Every other target stays as for release 1.0: the port budgets,
which are set by the wires across the cluster, the uncertainties, OCV, hold, the shift mode at 100 MHz, ``fab_clk`` at
400 MHz, the Vt mix, the power ratios, gating, isolation, and latency and throughput in cycles.

The grade reads its die, core, rows, macro places and every pin from release 1.0's final DEF, and the pin placer does
not run, so the top sees the outline and pins of release 1.0 (design review G1). The netlist must therefore fit the
release 1.0 core of 27,014 um2. With 6,472 um2 of macros, the floorplan check's window of 54% plus or minus 1% takes
7,845 to 8,386 um2 of cells, so the grade's synthesis may grow by up to about 3.5% over the 8,101 um2 of release 1.0.
Area is recovered in synthesis on paths with slack before the window is touched.

Timing at 833 ps
~~~~~~~~~~~~~~~~

A path inside the block has 833 ps less the 30 ps setup uncertainty, 803 ps, and a port path has that less its budget.
The budgets stay 450 ps for ``in_*``, 500 ps for ``clip_*``, 650 ps for ``rast_*`` and 500 ps for scan chains 0 to 6,
all on ``core_clk``. Release 1.0's slack at 1 GHz less 167 ps is what the same paths give at 833 ps. Hold does not
depend on the period. Slack in ps, setup at SS:

=============================== ====== ========= ============== =========== ======================
path class                      budget inside    release 1.0    at 833 ps   hold, FF
=============================== ====== ========= ============== =========== ======================
core, register to register             803       +90.5          -76.5       +6.2 (scan)
intake handshake (``in_valid``) 450    353       +136.5         -30.5       +7.4
other intake inputs and outputs 450    353                                  +17.1 (``in_prim[0]``)
raster outputs                  650    153       +148.6, +165.1 -18.4, -1.9 +40.3
raster credit inputs            650    153       +148.6         -18.4       +3.4
clip port                       500    303
scan ports in the func mode     500    303
SRAM read data                         563
other clock-gate enables               see below
=============================== ====== ========= ============== =========== ======================

The 1 GHz figures come from run rel1's sign-off (run record 10). Those of ``in_valid`` and ``in_prim[0]`` come from
the flat timing of the views check on the same layout (run record 09), which reads the core's setup 8.4 ps below
sign-off. A class without a 1 GHz figure was not among release 1.0's reported paths. Each of its paths had at least
+90.5 ps at 1 GHz, the block's worst, and run record 12 (runs/12_release_1_2_grade.rst) gives the class on the grade's
first placement.

The SRAMs have typical-only views and carry a 10% derate. Their clock-to-output of 218 ps, 240 ps derated, leaves
563 ps for the logic after a read. A clock-gate enable must settle by the gate's own clock arrival, which is ahead of
its flops, so it has 803 ps less that lead and less the gate's setup time.

``ahb_*`` keeps its 1000 ps on ``fab_clk`` at 2.5 ns, and the shift mode its 100 MHz, so neither changes. The crossings
keep their 1 ns maximum delay, which is now longer than the core period. A held word is captured two core periods
(1.67 ns) after the request is first seen by its synchronizer, so the bound still holds.

The core must gain 76.5 ps on its worst cones (run record 10, Worst paths), about 9% of the period. Synthesis at the
grade's period comes first, then SLVT on the limiting cones (release 1.0 has 1.1% of cells against 28% allowed),
sizing and the clock gates' positions in the tree. The two RTL changes listed in run record 10 serve the core only.
On the grade, synthesis and the flow's repair gave the core +28 ps on the final layout (run record 12).

Input ports
~~~~~~~~~~~

With an input minimum delay of 0, an input path's setup at SS and its hold at FF move together. In the kit's delay
tables the same cell or clock buffer is about 1.65 to 2.4 times slower at SS than at FF. Every lever on a cell or on
the capture clock (SLVT, sizing, removing a gate, a later capture clock) therefore buys about 1.65 to 2.4 ps of SS
setup for each ps of FF hold given up. Such levers leave SS setup plus twice FF hold nearly as it was, and a class
whose sum is negative cannot be closed with them. Slack in ps at 833 ps:

================================= ========= ====================== ================
input class                       setup, SS hold, FF               setup + 2 x hold
================================= ========= ====================== ================
raster credits (``rast_credit``)  -18.4     +3.4                   -11.6
intake handshake (``in_valid``)   -30.5     +7.4                   -15.7
clip port (``clip_ready``)
other intake inputs (``in_prim``)           +17.1 (``in_prim[0]``)
================================= ========= ====================== ================

For the credits -18.4 + 2 x 3.4 = -11.6 ps, about -12 ps, and for ``in_valid`` -30.5 + 2 x 7.4 = -15.7 ps, about
-16 ps. Only a lever that changes the sum counts:

- less clock path at the capture register that it does not share with the budget's reference register (the credit
  flops are clocked 29 ps after it at FF, run record 10), because OCV on that path costs setup and hold alike
- wire rather than cell delay where hold needs delay
- a capture register with less setup and hold time
- an RTL change at the port, for example the intake gate enabled from ``in_ready`` alone with ``in_valid`` into an
  ungated flop, after which the idle ratio is measured again

Each input class is judged on the grade's first placement, before any other closure work. Run record 12 gives the
sums there, and those of release 1.0's final layout timed at 833 ps, where the clip port reads -23.1 ps.

Leakage and SLVT
~~~~~~~~~~~~~~~~

Switching power scales with the clock, by 1.2, and leakage does not. Release 1.0's standard-cell power (run rel1, run
record 10), in mW at SS:

========= ============== ======= ========= ===============
run       standard cells leakage switching switching x 1.2
========= ============== ======= ========= ===============
full load 22.33          0.77    21.56     25.87
partial   7.94           0.83    7.11      8.53
idle      2.27           0.85    1.42      1.70
========= ============== ======= ========= ===============

With the same leakage L in every run, the two ratios at 1.2 GHz bound it:

- idle: (1.70 + L) / (25.87 + L) at most 15%, so L at most 2.56 mW
- partial: (8.53 + L) / (25.87 + L) at most 40%, so L at most 3.03 mW

In the kit's SS tables an SLVT cell leaks about 6.4 times as much as its LVT twin. Release 1.0 leaks 0.77 to 0.85 mW
with 1.1% SLVT cells, so an all-LVT netlist would leak 0.73 to 0.80 mW (0.77 / (0.989 + 0.011 x 6.4) = 0.73). At
the 28% cap the factor is 0.72 + 0.28 x 6.4 = 2.51, or 1.8 to 2.0 mW, taking SLVT cells to be of average size. With
2.0 mW the ratios are 13.3% idle and 37.8% partial. The SLVT cap therefore binds before leakage does, and SLVT may be
used up to it on the cones that need it. RVT is not among the flow's cells. If it is needed, it comes in only through
the grade's own settings (``flow/r12_settings.tcl``), because release 1.0's settings must not change. Run record 12
gives the leakage of the first grade layout and the three power runs at 1.2 GHz.

The assumed SRAM power (3.0 mW for each 256x128 and 64x256 macro and 1.5 mW for each 256x32, 15.0 mW in all) is
stated without a clock rate, and the grade does not scale it. Each of the grade's totals is given beside the same
total with the assumed power times 1.2 (18.0 mW, 3.0 mW more).

IR drop
~~~~~~~

The block's static drop is 1.48% at 1 GHz (run rel1, run record 10), and the integration notes leave the top 1.5% of
the 3%. At full load the standard cells' switching (21.56 mW) and the SRAMs' Liberty power (16.97 mW, drawn at their
clock pins) rise by 20% at 1.2 GHz, while leakage and the assumed SRAM power do not. That is 7.7 mW more on 54.31 mW,
so the block's current rises by about 14%, or by 20% if the assumed SRAM power scaled as well. Taking the drop as
proportional to the current, the block would drop 1.7 to 1.8% and the chip's sum would reach 3.2 to 3.3%, although
the block's own 3% would still pass.

The grade's sign-off configuration (``signoff/bushtit_vmc_r12.toml``) therefore bounds the drop at 1.5%, as a goal
on the sign-off figure ``ir_drop_pct``, because the locked limits already set that figure's limit. The grid may change
only below M8 (strap pitch and width on the lower layers, vias, straps near the SRAMs), so that the M8 and M9 mesh and
the M9 supply pins stay those of release 1.0's abstract. Run record 12 gives the grade's drop.

Derivative T
------------

Derivative T (release T1.0) is release 1.1's function at 1.0 GHz, laid out for the tall slot of the six-cluster die,
with the geometry stage to the north and the rasterizers to the south. It takes release 1.1's RTL, testbench, design
description and synthesis (``build/r11/syn``) as they are. Its outline, pin edges and floorplan are its own. It is a
separate part with its own release line, not a successor of release 1.2, and releases 1.0, 1.1 and 1.2 still build
byte for byte. ``make tall-final`` lays it out in ``build/tall`` with the derivative's settings
(``flow/tall_settings.tcl``) read after release 1.0's, and release 1.0's stage scripts from the clock tree on.

Targets
~~~~~~~

Three targets change:

- The outline is 1.5 times as tall as it is wide, sized at 54% starting utilization by release 1.0's rule.
- Intake pins are on the north edge, the raster port on the south, the clip port on the east, and AHB-Lite, clocks,
  resets and scan on the west.
- Static IR drop is at most 1.5% per rail. That is the block's share of the chip's 3%, and the top keeps the other
  1.5%.

Every other target stands as for release 1.1: ``core_clk`` at 1.0 GHz and ``fab_clk`` at 400 MHz with the same
uncertainties and 5% OCV, the port budgets (450, 500, 650 and 1000 ps), the ``func`` and ``shift`` modes, eight scan
chains, signals on M1 to M7 and supply on M8 and M9, at most 28% SLVT cells, the idle and partial-load power ratios,
90% of flops behind clock gates, isolation, at most 40 cycles of latency and one copy every three cycles.

The derivative's locked limits (``signoff/bushtit_vmc_tall.limits.toml``) are release 1.0's with ``ir_drop_pct`` at
1.5. Their outline goals take a die area of 27,200 to 28,300 um2 and a die width over height of 0.653 to 0.680.

Outline
~~~~~~~

Release 1.1's synthesis has 8,096.9 um2 of cells, and the six macros take 6,471.8 um2, 14,568.7 um2 in all. At 54%
the core needs 14,568.7 / 0.54 = 26,979 um2. A core 1.5 times as tall as it is wide is then
sqrt(26,979 x 1.5) = 201.17 um tall, or 745.07 rows of 0.27 um, so it gets 745 rows (201.150 um). Its width is
201.150 / 1.5 = 134.10 um, which the 0.108 um step makes 134.136 um. A margin of 1.08 um on every side gives the die.

=============================== ==============================================
figure                          value
=============================== ==============================================
core                            134.136 x 201.150 um, 745 rows, 26,981 um2
utilization at the floorplan    54.0%
die                             136.296 x 203.310 um, 27,710 um2
die width over height           0.670
=============================== ==============================================

Both die figures lie inside the goals. The area goal leaves 2.1% above this die, which at 54% is about 3.8% more
cell area than release 1.1's synthesis, since the outline is sized from the netlist as in release 1.0.

Macro row
~~~~~~~~~

All six macros lie against the north core edge. Each is mirrored (MY), as in release 1.0, so that its pins face east
into a channel that takes its pin escapes and the hold buffers of its inputs. Soft blockages keep the placer out of
the channels.

A row of six with release 1.0's channels needs 141.2 um, and the core is 134.1 um wide. The two 256x32 macros
(8.36 x 42 um each) are therefore stacked in one column, which saves a column and its channel (13.8 um). Each
column's width is rounded up to the 0.108 um step, and 6.588 um of the row is left spare. The stacked column is
86.2 um tall, 2.2 um more than a vertex macro, and leaves 116 um of the core under the row.

A channel is the larger of release 1.0's width for its macro (7.56 um, or 5.4 um for a 256x32) and the room for five
hold buffers per data input at half fill plus both 1.08 um halos. The first binds in every column. The view-state
macro has 264 data inputs over 46.8 um, a vertex macro 138 over 84 um, and the stacked pair 84 over 84 um, counted for
both macros in the one channel they share.

The row's spare goes to the view-state macro's channel. That macro brings about 520 signal pins out on a 47 um edge,
four times the density of a vertex macro, and with release 1.0's channel width its channel was the hottest region of
the first global route (run t1, p95 demand 0.98 of capacity and 46 gcells over it, run record 14).

West to east (lower left corner of each macro):

====================================== ================ ================= ================================
instance                               master           x, y (um)         channel to the east (um)
====================================== ================ ================= ================================
``u_vstate.u_sram.u_macro``            fakeram7_64x256  1.080, 155.424    14.148 (7.560 and the spare)
``u_store.g_vertex[0].u_sram.u_macro`` fakeram_256x128  48.492, 118.224   7.560
``u_store.g_vertex[1].u_sram.u_macro`` fakeram_256x128  72.792, 118.224   7.560
``u_store.g_vertex[2].u_sram.u_macro`` fakeram_256x128  97.092, 118.224   7.560
``u_store.u_mask_sram.u_macro``        fakeram7_256x32  121.392, 160.224  5.400 to the core edge, for both
``u_viewfifo.u_sram.u_macro``          fakeram7_256x32  121.392, 116.064
====================================== ================ ================= ================================

The mask macro is on top, and the view FIFO macro sits 2.16 um under it, a gap that holds both halos and the strap
grid's via rows. The row takes 134.14 um of the 134.14 um core width. The view-state macro is at the west end, so the
bridge and registers are placed under it at the west edge, beside the AHB-Lite pins.

Pins
~~~~

Signal pins by edge and layer:

====== ============================================== ===== ===================
edge   ports                                          pins  layers
====== ============================================== ===== ===================
north  intake (``in_*``)                              418   M5 244, M7 174
south  raster (``rast_*``)                            277   M5 158, M7 119
east   clip (``clip_*``)                              408   M4 246, M6 162
west   AHB-Lite (``ahb_*``)                           86    M4 53, M6 33
west   scan (``scan_*``)                              17    M4 9, M6 8
west   ``core_clk``, ``fab_clk``, ``core_rst_n``,     4     M4
       ``fab_rst_n``
====== ============================================== ===== ===================

The intake pins lie over the macro row in name order, spread over the whole north edge, 0.316 um apart on average.
Their wires cross the row on M5 and M7 to the intake registers under it. Every M5 strap that ends within 2 um of the
north edge keeps the pins 0.144 um (three M5 tracks) clear of its edges, because a pin on a strap's track has no
straight way down. On this grid that clears 50 strap spans. The pin placer would crowd these pins into the two ends
of the edge, the only places near it that take cells (run record 14).

The pin placer places the other three edges, at the floorplan and again after the first global placement. East pins
stay under the macro row (y = 2.0 to 114.984 um) and west pins under the view-state macro (y = 2.0 to 154.344 um).
Every edge keeps 2 um clear at its corners.

Power grid
~~~~~~~~~~

The grid has release 1.0's structure: rails on M1 and M2, narrow M5 straps at a 5.4 um pitch, and a mesh of 1.6 um
straps at a 10.8 um pitch on M8 and M9, whose M9 straps are the supply pins. Over the SRAMs the M5 straps run at the
grade's pitch of 2.16 um, in place of release 1.0's 4.32 um (design review T1).

With release 1.0's grid the block drops 1.48% (9.3 mV) at the mask-and-handle macro at 1 GHz (run rel1, run record
10). The derivative's bar is 1.5% of 0.63 V, 9.45 mV, so that grid would leave about 0.15 mV. The grade's pitch took
release 1.2's drop from 1.66% to 0.90% at 1.2 GHz (run record 12), and the derivative uses it from its first layout.
M8, M9 and the supply pins keep release 1.0's width and pitch. The supply pins are 12 straps of ``VDD`` and 13 of
``VSS`` on M9 over the core's height. The derivative's drop is judged by its sign-off, which has not been run yet.

Clocks
~~~~~~

``core_clk`` enters at the west edge at y = 98.604 um, close to the middle of the core's height, and ``fab_clk`` at
y = 128.076 um, beside the bridge. The trees are built by release 1.0's scripts, with the SRAM clock pins hung on the
register tree ahead of the flops (see Clocks). The port budgets still count from the mean clock arrival at the
registers.

Releases 1.3 and 1.3.1
----------------------

Release 1.3 is the 1.x line's production base: release 1.1's function at 1.0 GHz, laid out again inside release
1.0's die, rows, macro places and pins as a drop-in, with clusters of spare cells. Release 1.3.1 is one functional
change on release 1.3's final database, KEEP_ZERO (see Setup), made in metal alone on those spares. Releases 1.0, 1.1,
1.2 and T1.0 still build byte for byte.

Release 1.3
~~~~~~~~~~~

We take release 1.1's patched RTL, testbench, design description and synthesis (``build/r11/syn``) as they are. The
floorplan is release 1.2's: die, core, rows, macro places and every pin are read from release 1.0's final DEF, and
the pin placer does not run. The M5 straps over the SRAMs run at the grade's pitch of 2.16 um, since the block's
share of the static drop is 1.5%, as for release 1.2. From the clock tree on, release 1.0's stage scripts run at
1.0 GHz with release 1.3's settings (``flow/r13_settings.tcl``) read after release 1.0's. ``make r13-final`` lays it
out in ``build/r13``.

Spare clusters are made after the first global placement and the scan stitch, and before timing-driven placement and
the tree (``flow/spares.tcl``). Made after the stitch, no chain holds them, and the tree never sees their flops. Each
cluster has 16 cells in two rows, about 3.7 um by 0.54 um, all LVT:

========== ======================= =====
role       master                  count
========== ======================= =====
ff0, ff1   SDFHx1 (the scan flop)  2
inv0, inv1 INVx1                   2
nand0, 1   NAND2x1                 2
nor0, 1    NOR2x1                  2
aoi        AOI22x1                 1
oai        OAI22x1                 1
xor        XOR2x1                  1
buf2, buf4 BUFx2, BUFx4            2
hold       HB1xp67                 1
tielo      TIELOx1                 1
tiehi      TIEHIx1                 1
========== ======================= =====

HB1xp67 is the delay cell that the flow's hold repair uses most. Every spare input is tied to its own cluster's tie
cell: NAND2 and AOI22 inputs high, every other input low, the flops' clock, data, scan input and scan enable
included. Outputs are open. Instances keep their names (``spare_NN_role``, tie nets ``spare_NN_lo`` and
``spare_NN_hi``) in every later netlist and DEF. The combinational spares, the ties and the tie nets are dont_touch.
The flops are not, because a dont_touch flop stops the tree builder, so their clock pins are tied low instead. Every
project check that lists register clock pins takes the ``spare_*`` flops as expected unclocked sinks (design review
S2), and the scan check lists them as off the chains.

Clusters are placed FIXED on a staggered lattice of 34 um by 17 um over the logic region (the rows less the macro
channels), each point moved to the nearest place on the rows that is clear of the channels, the taps, the other
clusters and a 6 um band along the die's edges, which carry the pins. Lattice points that reach no site are dropped,
and clusters are added at any site still farther than 20 um (Manhattan) from every cluster's centre. This gives 49
clusters and 784 cells, about 1.3% of the cells. The floorplan description (``flow/floorplans/1.3.plan``) holds the
rules, and the floorplan check measures the largest distance, the count and the mix. Figures with and without the
spares are in run record 15: the size plan of 58,100 cells and the 54% window of starting utilization are for the
function's cells, the gating figure counts the spare flops as ungated, and leakage in the power runs includes them.

The locked limits (``signoff/bushtit_vmc_r13.limits.toml``) are release 1.0's with ``ir_drop_pct`` at 1.5, and
``[frozen]`` holds ports, pins, pin order and outline against release 1.0's final DEF.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 changes the RTL by ``eco/r131/rtl.patch`` (a copy under ``build/r131/src``) and the layout by
``flow/r131_change.tcl``, run on release 1.3's final database by ``flow/r131_patch.tcl``. Only connections change.
No cell is added, removed, moved, resized or renamed, fill included, and the router takes only the nets whose pins
changed, with every other wire of release 1.3 held. Signals stay on M1 to M7, and M8, M9 and the vias to and between
them do not change (design review S3). The project's DEF compare lists the layers whose wiring changed, and the
release notes take the changed masks from it.

The patched RTL's synthesis fixes the function, and the mapping below gives the same next-state function for every
register. Equivalence proves the changed layout's netlist equal to that synthesis. Each spare is the free one of its
role nearest the cells that it joins, and the area bits take a gate and its inverter from one cluster.

================================= ========================================================================
RTL term                          spares and connections
================================= ========================================================================
KEEP_ZERO register                one spare flop on CURRENT_VERSION's gated clock. Its D is CULL_BACK[8]'s
                                  D net, which is ``wdata[8]`` with the reset applied, as the RTL's. Scan
                                  enable from the same ``scan_en`` buffer net as CURRENT_VERSION's flops.
                                  It joins the chain between ``cur_version[1]`` and ``cur_version[0]``,
                                  both on its own leaf, so chain 0 grows from 1770 to 1771 flops
read data bit 8                   the bit's AOI21 takes, on its first input, that input ANDed with not
                                  (word 0 and KEEP_ZERO): an OAI22 (with not KEEP_ZERO and not word 0)
                                  and an inverter
cull                              the gate that forms not cull, AND3(not ``zero_r``, not ``empty_h``, u)
                                  with u = not (back and CULL_BACK bit v), takes ``zero_r`` ? KEEP_ZERO : u
                                  on its first and last inputs: a NOR2 (``zero_r`` and KEEP_ZERO), an
                                  AOI22 and an inverter
area sign, bit 31                 a NOR2 of not ``d_neg_n`` and ``zero_n``. The old D net still feeds
                                  ``d_neg_r``
area exponent, bits 30 to 23      each bit's D ANDed with not ``zero_n``: a NAND2 (or an OAI22 or AOI22 with
                                  two inputs used) and an inverter (or an XOR2 with one input high)
================================= ========================================================================

That is 23 spares: one SDFHx1, six NAND2, two NOR2, three OAI22, one AOI22, eight INVx1 and two XOR2 (used as
inverters). The
estimate of 15 to 20 cells left out nine AND gates of the area's sign and exponent, which take two spares each for
want of a single AND in the cluster. ``build/r131/flow/eco_spares.txt`` lists the spares taken, and the project's own
check (``make r131-spares``) holds the connected spares of the final DEF against that list.

A new sink on a clock net that metal alone can't rebuffer delays that net. KEEP_ZERO's flop goes on CURRENT_VERSION's
gate, which clocks no port register, and ``make r131-timing`` tables FF hold on every sink of that net, the changed
endpoints and the port groups before and after the change (design review S5). Timing is repaired only with spare
buffers and delay cells and by rerouting. No repair was needed (run record 16).

Release 1.4
-----------

Release 1.4 keeps release 1.3.1's function at every port and on every edge of both clocks, and cuts the standard
cells' power. Its targets are:

- at most 20.20 mW of standard-cell power at full load in the project's power check (release 1.3.1: 21.96 mW)
- in sign-off, ``cell_power_mw`` = ``power_mw - macro_power_mw`` at most 0.92 times release 1.3.1's figure from the
  same formula (21.785 mW in record run rec7), so at most 20.04 mW. The SRAMs' Liberty power is drawn at their clock
  pins and does not change with the standard cells, so the goal leaves it out (design review P2).
- idle at most 15% and partial load at most 40% of release 1.4's own full load
- every other bar of release 1.3: 1.0 GHz, hold at SS and FF, scan shift, port budgets, static drop 1.5%, SLVT at
  most 28%, 90% of flops gated, multiplier isolation, latency 33 cycles, one copy per three cycles, coverage,
  mutants, the spare rules, and ports, pins, pin order and outline of release 1.0

The recovery comes from the layout, not the RTL. Every register already loads once per copy behind its stage's
clock gate, and at full load its data are new in each load, so registers that load only on change would save at most
the clip port's raw vertex words, about 0.2 mW (design review P1). The levers are:

============================== ================================================================
lever                          rule
============================== ================================================================
threshold voltage              LVT cells to RVT of the same footprint where setup slack at SS
                               allows, after the tree and again on the routed layout
drive strength                 one drive smaller where slack allows, after the threshold swap
clock network                  smaller leaf buffers than release 1.3's BUFx12f
============================== ================================================================

Run record 17 gives what each lever saved in all three power runs.

The recovery stages keep at least 30 ps of setup slack at SS on estimated wires and 12 ps on extracted wires, repair
hold at FF after, and never touch a driver of a clock net or a ``spare_*`` cell. The spares stay LVT and tied as in
release 1.3, so a later change in metal alone works on release 1.4 as release 1.3.1 did on release 1.3. RVT views are
read only under release 1.4's settings, and every own check reads them there and fails on a cell that it has no
model for (design review P3). A load enable on a word read from a macro or the store must compare the word itself,
or clear its held address on every committed view-state write and every reset (design review P4). Release 1.4 adds
no such enable.
