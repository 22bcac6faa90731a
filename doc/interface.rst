.. ===========================================================================
.. interface.rst : ports, beat formats and stream rules
.. ===========================================================================

=====================================
Mirandela-GTD interface specification
=====================================

1 Overview
==========

Mirandela-GTD compares live camera stripes with a golden template. It
receives live pixels on one AXI4-Stream input, the configuration, region
headers and tolerance images on a second, and returns residuals, defect
flags and region records on one AXI4-Stream output. Everything that is
visible at the ports is defined here, so that the block can be verified from
this document and the reference model alone.

All streams follow AXI4-Stream. A beat is transferred in a cycle in which
tvalid and tready are both high. Once res_tvalid is asserted, res_tdata,
res_tuser and res_tlast hold until the beat is taken.

2 Ports
=======

The ports are listed in the table below. Every output is driven straight
from a register, and every input is captured in a register before it is
decoded.

============== ===== ===== ========= =======================================
Port           Dir   Width Clock     Function
============== ===== ===== ========= =======================================
clk            in    1               core clock, 133 MHz
rst_n          in    1     async     core reset, active low
isp_clk        in    1               ISP clock, 150 MHz
isp_rst_n      in    1     async     ISP reset, active low
live_tdata     in    32    isp_clk   four 8-bit live pixels, pixel j in
                                     bits 8j+7 to 8j
live_tuser     in    1     isp_clk   start of stripe, on the first beat
live_tlast     in    1     isp_clk   end of live row
live_tvalid    in    1     isp_clk
live_tready    out   1     isp_clk
tol_tdata      in    64    clk       configuration, header or tolerance
tol_tuser      in    2     clk       beat kind (section 4)
tol_tlast      in    1     clk       end of packet
tol_tvalid     in    1     clk
tol_tready     out   1     clk
res_tdata      out   64    clk       pixel results or records
res_tuser      out   2     clk       beat kind (section 6)
res_tlast      out   1     clk       end of region row or record
res_tvalid     out   1     clk
res_tready     in    1     clk
scan_en        in    1               scan shift enable
test_mode      in    1               test mode, bypasses reset synchronizers
scan_in        in    8               scan chain inputs
scan_out       out   8               scan chain outputs
============== ===== ===== ========= =======================================

In functional operation scan_en and test_mode are 0. The scan ports are
connected when the chains are stitched after placement, so the RTL ties
scan_out low and leaves scan_in unread.

3 Live stream
=============

A live stripe is 256 pixels wide. Each row is 64 beats of four pixels, left
to right, and the stripe has live_rows rows, as the stripe's configuration
states. The first beat of a stripe carries live_tuser = 1. The block counts
64 beats to a row and does not check live_tlast.

Rows beyond live_rows are accepted and dropped. A start of stripe that
arrives before live_rows rows have been received ends the stripe early; the
missing rows then read as whatever the ring holds, and the block does not
hang.

4 Tolerance stream
==================

4.1 Beat kinds
--------------

The kind of each tolerance beat is given by tol_tuser, as in the table
below. tol_tlast marks the last beat of a configuration packet, a header
group or a tolerance group. The block counts beats and does not check
tol_tlast.

========= =================== ======================================
tol_tuser Kind                Beats
========= =================== ======================================
0         configuration       4 per stripe
1         region header       8 per region row (regions 0 to 7)
2         tolerance           1,024 per region row
3         reserved            accepted and dropped
========= =================== ======================================

4.2 Configuration packet
------------------------

The configuration packet gives the affine map from golden to live
coordinates and the stripe's sizes. Coefficients are signed, two's
complement, with 16 fraction bits.

==== ======= ============ ==================================================
Beat Bits    Field        Meaning
==== ======= ============ ==================================================
0    31:0    tx           x offset
0    63:32   ty           y offset
1    31:0    a11          x step per golden column
1    63:32   a12          x step per golden row
2    31:0    a21          y step per golden column
2    63:32   a22          y step per golden row
3    11:0    live_rows    rows of the live stripe
3    23:16   region_rows  region rows of the golden stripe (N)
3    32      restart      first stripe after an abort (section 7.3)
3    other   reserved     ignored
==== ======= ============ ==================================================

The golden stripe is 256 columns wide and 16N rows high. Golden pixel
(u, v) maps to live coordinates

   x = tx + a11 u + a12 v,   y = ty + a21 u + a22 v

computed modulo 2^32. The integer parts xi and yi are bits 31 to 16 taken as
signed numbers, and the weights fx and fy are bits 15 to 8.

4.3 Configuration check
-----------------------

Each configuration is checked when it is accepted. A failing one gets an
error record (section 6.4) instead of a stripe, with the lowest failing
code.

==== ==================================================================
Code Rule that fails
==== ==================================================================
1    255 abs(a21) + 2 > 16 rows, that is 255 abs(a21) > 14 x 65,536 in raw units
2    live_rows < 2
3    region_rows = 0
4    a22 < 0
5    x or y lies outside -2^31 to 2^31 - 1 at a golden pixel of the stripe
==== ==================================================================

Rule 1 keeps one golden row within the 16 rows of the ring. At a width of
256 it admits rotations up to about 3.15 degrees.

Rule 5 takes x and y of section 4.2 as exact integers over the whole golden
stripe, u = 0 to 255 and v = 0 to 16N - 1, so it rejects every map that
wraps modulo 2^32 within the stripe. The map is affine, so its four corners
decide. An accepted map therefore gives every golden row one interval of
in-field columns, and with rule 4 no golden row needs a lower live row than
the row before it. Rule 5 is checked in about 30 clk cycles after the
configuration's last beat has been taken. At most one further beat is taken
meanwhile, and the stream then waits (tol_tready low). The check does not
delay the end of the dropping after an abort: a configuration with
restart = 1 ends it once its last beat has been taken (section 7.3).

4.4 Region header
-----------------

Each region row n has eight headers, one for each 32 x 16 region k of that
row, sent in the order k = 0 to 7. The block places each header by its order
in the group and does not check the region field.

======= ========== =========================================================
Bits    Field      Meaning
======= ========== =========================================================
15:0    mean       golden mean, unsigned, 8 fraction bits
31:16   dev        golden deviation, unsigned, 8 fraction bits
47:32   reserved   stored whole and echoed in the region record (bit 32
                   is the region mask of section 8.2 in mirandela_eco2 and
                   every later revision, and bit 33 the label of section
                   8.3 in mirandela_150_eco3 and mirandela_150_pp512)
50:48   region     region index k
63:51   unused     ignored
======= ========== =========================================================

4.5 Tolerance beat
------------------

A tolerance beat gives the bounds of four adjacent golden pixels. Pixel j of
the beat holds min in bits 16j+7 to 16j and max in bits 16j+15 to 16j+8.
Tolerance beat i of region row n covers golden row 16n + floor(i / 64) and
columns 4 (i mod 64) to 4 (i mod 64) + 3.

4.6 Stream order
----------------

For a stripe of N region rows the order is

   C, H0, H1, T0, H2, T1, ..., H(N-1), T(N-2), T(N-1)

where C is the configuration, Hn the header group and Tn the tolerance group
of region row n. The headers of region row n+1 thus arrive before the
tolerance data of region row n.

To keep the engine busy between stripes, the next stripe's configuration and
its first two header groups may also be sent before T(N-1) of the current
stripe:

   ..., H(N-1), T(N-2), C', H'0, H'1, T(N-1), H'2, T'0, ...

Tolerance groups are assigned to stripes strictly in order, each stripe
owning 1,024 N of them, and header groups belong to the most recent
configuration. A stripe with N = 1 sends C, H0, T0.

5 Processing
============

5.1 Interpolation
-----------------

For each golden pixel the four live taps are

   p00 = L(cy0, cx0), p01 = L(cy0, cx1), p10 = L(cy1, cx0), p11 = L(cy1, cx1)

with the columns cx0 = clamp(xi, 0, 255) and cx1 = clamp(xi + 1, 0, 255) and
the rows cy0 = clamp(yi, 0, live_rows - 1) and cy1 = clamp(yi + 1, 0,
live_rows - 1). The weights are used unchanged when a tap is clamped. The
interpolation is

   h0 = p00 (256 - fx) + p01 fx
   h1 = p10 (256 - fx) + p11 fx
   w  = h0 (256 - fy) + h1 fy
   p  = floor(w / 65,536)

so the vertical stage truncates (w is at most 16,711,680). A pixel is in the
field when 0 <= xi <= 254 and 0 <= yi <= live_rows - 2, and out of the field
otherwise.

5.2 Region statistics
---------------------

Region k of a region row holds golden columns 32k to 32k + 31 of its 16
rows, 512 pixels. Every pixel p, in the field or not, adds to

   S = sum of p          (17 bits)
   Q = sum of p^2        (25 bits)

5.3 Gain and offset
-------------------

With the header's mean and dev of the region,

   D      = 512 Q - S^2
   r      = floor(sqrt(D))
   gain   = min(65,535, floor(8,192 dev / r))       if r >= 512
   gain   = 4,096, and flat = 1                     if r < 512
   offset = floor((8,192 mean - gain S) / 131,072)

gain is unsigned with 12 fraction bits and offset is signed with 4 fraction
bits (18 bits). flat marks a region whose live deviation is below one LSB.

5.4 Normalize and compare
-------------------------

Each pixel p of region k, with the bounds min and max of its tolerance
beat, gives

   n        = gain p + 256 offset
   norm     = clamp(floor(n / 4,096), 0, 255)
   defect   = (norm <= min) or (norm >= max),  0 for a pixel out of the field
   residual = norm - floor((min + max) / 2)

A pixel equal to a bound is therefore a defect. residual is a signed 9-bit
number.

6 Results stream
================

6.1 Beat kinds
--------------

The kind of each result beat is given by res_tuser.

========= ============== ===================================================
res_tuser Kind           When
========= ============== ===================================================
0         pixel beat     1,024 per region row, in tolerance-beat order
1         region record  8 per region row, after its pixel beats
2         error record   one per rejected configuration
3         abort record   one per reset of the ISP domain alone
========= ============== ===================================================

Each region row of a stripe forms one packet of 1,024 pixel beats and eight
region records, k = 0 to 7, with res_tlast on the last record. Error and
abort records are packets of one beat with res_tlast = 1.

6.2 Pixel beat
--------------

Pixel j of the beat (the same pixel as in the tolerance beat) takes bits
16j+15 to 16j.

====== ============ ========================================================
Bits   Field        Meaning
====== ============ ========================================================
8:0    residual     signed, section 5.4
9      defect       section 5.4
10     oof          the pixel is out of the field
15:11  zero
====== ============ ========================================================

6.3 Region record
-----------------

======= ========== =========================================================
Bits    Field      Meaning
======= ========== =========================================================
15:0    reserved   the header's reserved field
31:16   gain       section 5.3
49:32   offset     section 5.3
59:50   oof_count  pixels of the region out of the field, 0 to 512
62:60   region     k
63      flat       section 5.3
======= ========== =========================================================

6.4 Error and abort records
---------------------------

An error record carries the failing code of section 4.3 in bits 3 to 0, and
zero elsewhere. An abort record is all zero.

7 Stripes, resets and shared resources
======================================

7.1 Starting a stripe
---------------------

A stripe starts when its configuration has been accepted, its live start of
stripe is at the ring writer and the previous stripe's last golden row has
left the fetch stage. The previous stripe's readout may still be running. A
live start of stripe that arrives before its configuration waits at the ring
writer. A configuration that arrives while a stripe is running waits in a
shadow register. The first beats of a further configuration may be taken,
and its last beat waits on the stream (tol_tready low) until the shadow
register is free.

A rejected configuration consumes one live stripe, from its start of stripe
to the next one, and the tolerance beats that belong to it (header groups up
to the next configuration, and 1,024 N tolerance beats). Its error record
follows the results of every earlier stripe.

7.2 Where requests meet
-----------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

================================ ==========================================
Requests                         Outcome
================================ ==========================================
Ring bank, write and read ports  never one address in one cycle: a row is
                                 read only once it is completely written,
                                 and written only below the release row
Ring writer and a new stripe     the first word of a new stripe waits until
                                 the last golden row of the previous stripe
                                 has left the fetch stage
Ping-pong halves                 the warp writes one half while the readout
                                 reads the other; a half is written again
                                 only after its readout has ended
Tolerance beats and header file  the first beats of a header group may be
                                 taken, and its last beat waits on the
                                 stream (tol_tready low) while both header
                                 slots are in use; a slot is freed when the
                                 readout of its region row starts
Warp and header file             no pixel of region row m is fetched until
                                 all eight headers of row m are stored
Configuration and running stripe the configuration waits in the shadow
                                 register until the running stripe's warp
                                 has finished
Lanes of one group               served in one cycle when all taps lie in
                                 two adjacent rows and two adjacent words;
                                 otherwise the lanes that fit the first
                                 unserved lane's window go first and the
                                 group repeats
================================ ==========================================

7.3 Resets
----------

Both resets are asserted asynchronously and released through two-flop
synchronizers, with one exception: a core reset reaches the write side of
the live FIFO through a two-flop isp_clk synchronizer, since the ISP may run
on through it. No port accepts a transfer while the logic behind it is in
reset. tol_tready is low while rst_n is active and for two clk cycles
after, and res_tvalid is low during a core reset. live_tready is low while
isp_rst_n is active and for the synchronizer's two cycles after it.

While isp_rst_n is high, live_tready changes only at rising isp_clk edges.
After rst_n falls, the write side enters its clear at the second rising
isp_clk edge (the third when the fall lies within the synchronizer's setup
window) and leaves it at the second edge after rst_n is released, but not
before the second edge after it entered. live_tready is low from the edge
after the clear begins through the edge after it ends, and the live beats
taken at the edges before the clear are dropped with the FIFO. A fall of
rst_n while a clear is due or lasts, or in the isp_clk cycle after one has
ended, counts only if rst_n is still low at the next rising isp_clk edge.
One that counts during a clear keeps that clear to the second edge after
its release, and one after a clear begins a new one as above. A pulse of
rst_n of any width thus clears both sides of the FIFO: the read side stays
in its clear until the write side has entered its own, for which isp_clk
must run, and a pulse that does not count finds the write side in its clear
or about to enter it, or with no beat taken since it left it.

================ ==========================================================
Reset            Effect
================ ==========================================================
rst_n alone      clears the whole engine and the live FIFO. The tolerance
                 source and the results consumer must be reset with it.
                 After release the block waits for a configuration and a
                 live start of stripe, and drops the live beats that come
                 before the first start of stripe.
isp_rst_n alone  clears the live FIFO and aborts the stripe in progress,
                 whatever the width of the reset pulse. The core emits one
                 abort record, also when no stripe is running, which
                 closes the open results packet, and drops all results of
                 the aborted stripes. It then drops tolerance beats until
                 a configuration with restart = 1, and live beats until
                 the first start of stripe after that configuration.
both             as rst_n
================ ==========================================================

The abort takes effect at the third or fourth rising clk edge after
isp_rst_n falls. Its record is offered on res\_ at that edge or, when a beat
is then held on res\_, at the edge at which that beat is taken. A second ISP
reset adds no second record when its abort comes while the first one's
record is not yet offered on res\_ (res_tvalid high), and may add one
otherwise.

After an abort the controlling software must send the configuration with
restart = 1 before it restarts the ISP, because live data that arrives
earlier is dropped. The restart configuration may be sent as soon as
isp_rst_n is asserted. A configuration whose last beat was taken before
isp_rst_n fell is cleared by the abort, whatever its restart bit and whether
its check has ended; when the abort takes effect at the fourth edge, a last
beat taken at the first rising clk edge after the fall counts as taken
before it. A start of stripe taken on live\_ after the last beat
of the restart configuration has been taken on tol\_ starts the restart
stripe; one taken earlier may be dropped. A restart configuration that
fails its check also ends the dropping, and gets its error record like any
other. A configuration with restart = 1 in normal operation is an ordinary
configuration. The count of configuration beats survives an abort, so the
rest of a packet that the abort interrupts completes it, and that packet is
dropped unless its restart bit is set.

An ISP reset that starts while rst_n is active, or before the third rising
clk edge after rst_n is released, is taken as part of the core reset. It
clears the live FIFO, and no abort record is sent, because the core is
still in reset.

In test_mode the synchronizers are bypassed and the reset pins act directly.

7.4 Rate
--------

Without back-pressure and bank conflicts the warp takes one group of four
pixels a cycle whenever a ping-pong half is free. The sustained results rate
at 1.5 degrees is at least seven eighths of four pixels a cycle over
back-to-back stripes, measured from the first pixel beat of the first stripe
to the last pixel beat of the last, with the streams in the order of section
4.6 and without gaps.

8 ECO revisions
===============

Sections 1 to 7 describe the base revision, mirandela. Three later revisions
change the arithmetic and the use of the region header, and keep every port,
beat format and stream rule. mirandela_eco1 makes the changes of section 8.1.
mirandela_eco2 makes those of sections 8.1 and 8.2, and so does the 150 MHz
grade mirandela_150. mirandela_150_eco3 makes those of sections 8.1 to 8.3,
and so does the six-macro derivative mirandela_150_pp512, which changes no
port, no port timing budget and no stream rule. Its result latency is one
cycle longer, inside the readout, which the stream handshake hides. No port
or result identifies the revision, so the software that writes the region
headers must know which revision it drives.

8.1 Rounding and bounds (mirandela_eco1)
----------------------------------------

The vertical stage of section 5.1 rounds half up instead of truncating:

   p = floor((w + 32,768) / 65,536)

A pixel whose fraction w mod 65,536 is exactly 32,768 therefore takes the
next value. p stays within 0 to 255, because w is at most 16,711,680. The
statistics of section 5.2 and the normalization of section 5.4 take this p.

A pixel equal to a bound passes. The compare of section 5.4 becomes

   defect = (norm < min) or (norm > max),  0 for a pixel out of the field

and residual is unchanged. A tolerance field with min = max = norm gives no
defect, and one with min > max flags every in-field pixel.

8.2 Region mask (mirandela_eco2)
--------------------------------

Bit 32 of a region header, bit 0 of the reserved field of section 4.4, is
the region mask. A region whose header has mask = 1 is left out of the
statistics of its region row and raises no defect in it. Bits 47:33 have no
effect, and the region record still echoes all 16 bits of the reserved
field, the mask included. In this revision the header reads as in the table
below.

======= ========== =========================================================
Bits    Field      Meaning
======= ========== =========================================================
15:0    mean       golden mean, unsigned, 8 fraction bits
31:16   dev        golden deviation, unsigned, 8 fraction bits
32      mask       1 leaves region k of this region row out of the
                   statistics and clears its defect flags
47:33   spare      no effect, stored whole and echoed in the region record
50:48   region     region index k
63:51   unused     ignored
======= ========== =========================================================

No pixel of a masked region adds to S or Q, so the solver takes S = 0 and
Q = 0 for it. Section 5.3 then gives D = 0 and r = 0, and

   gain = 4,096,  flat = 1,  offset = floor(mean / 16)

which depend on the header's mean alone. The pixels of the region are
interpolated, normalized with this gain and offset and compared as in
section 5.4, which gives norm = min(p + floor(mean / 256), 255), but the
defect flag of each of them is 0. Residual and oof are sent as usual.

The region record of a masked region is formed as in section 6.3 from these
values. The table gives its fields.

======= ========== =========================================================
Bits    Field      Value for a masked region
======= ========== =========================================================
15:0    reserved   the header's bits 47:32, mask = 1 in bit 0
31:16   gain       4,096
49:32   offset     floor(mean / 16), 0 to 4,095
59:50   oof_count  pixels of the region out of the field, as for any region
62:60   region     k
63      flat       1
======= ========== =========================================================

A mask acts on one region of one region row. Region row n holds golden rows
16n to 16n + 15 and takes header group Hn of section 4.6. The header in
position k of the group (section 4.4) applies to region k, golden columns
32k to 32k + 31, whatever its region field holds. Pixel beat i of the row's
packet covers the four pixels of tolerance beat i (sections 4.5 and 6.1),
which always lie in one region. The statistics of region k, its pixel beats
and its region record all take the mask from that one header.

The statistics of every region restart at each region-row boundary, so
nothing carries from one row to the next. A region masked in row n and not
in row n+1 has the full statistics of row n+1, and a region not masked in
row n and masked in row n+1 has S = Q = 0 in row n+1. A mask changes no
result of any other region, whose pixel beats and records are the same as
with the mask clear.

After a core reset, and after an ISP reset with its restart configuration
(section 7.3), the first region row takes its masks from its own headers like
any other row. Its statistics start from zero, so a masked region of that row
gives the values above.

8.3 Label regions (mirandela_150_eco3)
--------------------------------------

Bit 33 of a region header, bit 1 of the reserved field of section 4.4
(header bits 47:32), marks a label region, such as a printed label or a part
marking. Unless the region is also masked, its pixels stay in the statistics
of section 5.2, so its brightness still sets the gain and offset of the
region, but none of them is reported as a defect. mirandela_150_eco3 keeps
the rounding and bounds of section 8.1 and the mask of section 8.2 in bit 0.
The mask suits a region whose pixels must not set the gain and offset, such
as a connector body, and the label one whose brightness belongs to the
normalization of its region. In the earlier revisions bit 33 has no effect,
and a label region reports its defects. In this revision the header reads
as in the table below.

======= ========== =========================================================
Bits    Field      Meaning
======= ========== =========================================================
15:0    mean       golden mean, unsigned, 8 fraction bits
31:16   dev        golden deviation, unsigned, 8 fraction bits
32      mask       section 8.2
33      label      1 clears the defect flags of region k of this region
                   row, which stays in the statistics unless mask = 1
47:34   spare      no effect, stored whole and echoed in the region record
50:48   region     region index k
63:51   unused     ignored
======= ========== =========================================================

In a label region with mask = 0, the defect bit of every pixel (bit 16j + 9
of a pixel beat for pixel j, section 6.2) is 0, whether the pixel is in the
field or not. This bit is the only defect report of the block. Bits 15:0 of
the region record are header bits 47:32, with the mask in bit 0 and the
label in bit 1. The label leaves S and Q unchanged, so every other field of
the region's results is that of the same region without the label: the
residual and oof bits of each pixel, and the gain, offset, oof_count, region
and flat fields of the record. A label changes no result of any other
region.

The two bits combine as the table below shows.

==== ===== =================================================================
Mask Label Outcome for region k of the region row
==== ===== =================================================================
0    0     as in section 5, defects reported
0    1     every result as in section 5, except defect = 0 for every pixel
1    0     masked as in section 8.2
1    1     masked as in section 8.2, with the label echoed in record bit 1
==== ===== =================================================================

A label binds to its region and region row as the mask does (section 8.2).
A label set for region k in row n and clear for it in row n+1 clears the
defects of region k in row n alone, and a label clear in row n and set in
row n+1 clears those of row n+1 alone. The result packer reads the label
from its echo registers, which are loaded with the eight headers of a region
row when the readout of that row starts. The header file holds the groups
of at most two further region rows (section 7.2), and a later group waits
with tol_tready low, so no header group accepted during the readout of a row
reaches its results. No stall or back-pressure on any port, and no repeat of
a lane group on a bank conflict, changes which header applies.

Either reset ends every region row in flight (section 7.3). After a core
reset no result of a row whose headers arrived before the reset is sent.
After an ISP reset alone the abort record closes the open results packet
and the remaining results of the aborted stripes are dropped. Both resets
empty the header slots. The stored header bits and the echo registers are
not cleared, but the readout of a row loads the echo registers from its own
headers before its first pixel beat, so no label from before a reset
reaches a later row. After a core reset, and after an ISP reset with its
restart configuration, the first region row takes its labels from its own
headers like any other row.

The block has no error outcome for a malformed header group. It counts the
header beats, eight to a group, whatever tol_tlast and the beats of other
kinds between them hold (section 4.1), and each region takes the label of
the header that lands in its position. A short group is therefore completed
by the first headers of the next one, and every later group stays shifted
until a reset restarts the count. A region row whose group is incomplete is
not started (section 7.2).
