Illkirch-XTC interface
======================

Illkirch-XTC takes the time-of-flight histograms of one 128-pixel tile on its
ingress port, removes optical crosstalk between neighbouring pixels in two
passes, and sends the two largest peaks of every pixel on its peak stream.
This document gives everything that can be seen at the ports and registers.
A testbench can be written from it alone, together with the reference model
in ``model/``, which follows it bit for bit.

Ports
-----

==================  =====  ===========  ==========================================
Port                Dir    Clock        Function
==================  =====  ===========  ==========================================
clk_core            in     ..           core clock, 1.0 GHz
rst_core_n          in     async        core reset, active low
pclk                in     ..           APB clock, 100 MHz, asynchronous to clk_core
presetn             in     async        APB reset, active low
in_valid            in     clk_core     ingress beat valid
in_ready            out    clk_core     ingress beat accepted when both are high
in_data[63:0]       in     clk_core     four bins, bin 4k+i in bits 16i+15:16i
in_last             in     clk_core     marks beat 4,095 of a tile
pk_valid            out    clk_core     peak beat valid
pk_ready            in     clk_core     peak beat accepted when both are high
pk_data[63:0]       out    clk_core     one pixel's peaks, see `Peak stream`_
apb_psel            in     pclk         APB select
apb_penable         in     pclk         APB enable
apb_pwrite          in     pclk         APB write
apb_paddr[11:0]     in     pclk         APB byte address
apb_pwdata[31:0]    in     pclk         APB write data
apb_prdata[31:0]    out    pclk         APB read data
apb_pready          out    pclk         APB ready
apb_pslverr         out    pclk         APB error
scan_en             in     ..           scan shift enable, low in function
scan_mode           in     ..           scan test mode, low in function
scan_in[7:0]        in     ..           scan chain inputs
scan_out[7:0]       out    ..           scan chain outputs
==================  =====  ===========  ==========================================

In function, scan_en and scan_mode are held low. The scan chains are added
during implementation, so in the RTL scan_out is driven low and scan_in is
not read. In scan shift (both high) the chains shift at 10 ns on both clocks.

All clk_core and pclk ports change and are sampled on the rising edge.
in_ready, pk_valid and apb_pready are also driven low directly while their
domain's reset is asserted, so no port completes a transfer while the logic
behind it is in reset.

Tile format
-----------

A tile is 16 columns by 8 rows of pixels. Pixel p (0 to 127) sits in column
x = p mod 16 and row y = p div 16. Each pixel has 128 bins of 16 bits
(unsigned counts), carried as 32 words of four bins. The tile arrives in
pixel order, and within a pixel in word order, so beat k of a tile carries
word k mod 32 of pixel k div 32. A tile is 4,096 beats. Bin 4w+i of a pixel
is in bits 16i+15:16i of its word w.

Processing
----------

Notation
~~~~~~~~

============  =======================================================
Symbol        Meaning
============  =======================================================
H[p][b]       bin b of pixel p, as held in the histogram banks
E[p]          peak entry of pixel p: (a0, b0, a1, b1)
K[z][o][k]    tap k of the kernel for zone z and neighbour offset o
T             KERNEL_TAPS, the number of taps per lane (3 to 5)
R             ratio register, unsigned, in units of 1/16
S1, S2        pass scales, unsigned, in units of 1/128
============  =======================================================

The neighbour offset of pixel n relative to victim v is o = (dy+2)*5 + (dx+2),
where dx = x(n) - x(v) and dy = y(n) - y(v), each from -2 to +2. The centre
(o = 12) is the victim itself and is never an aggressor. Neighbours outside
the tile do not exist. The zone of word w is z = w div 8 (bins 32z to 32z+31).

Peaks
~~~~~

A bin b is a peak when H[b] > H[b-1] and the first later bin that differs
from H[b] is lower, with H[-1] and H[128] taken as 0. A plateau that falls
therefore gives one peak, at its lowest bin, and a plateau that rises again
gives none (bins 0, 5, 5, 7, 0 give one peak, at bin 3).
The peak entry holds the two peaks of largest amplitude: (a0, b0) is the
largest, and (a1, b1) the next. Between peaks of equal amplitude, the lower
bin comes first. Where a pixel has one peak, a1 and b1 are 0, and where it
has none, all four fields are 0.

The peak entry of a pixel is computed from its bins as they arrive on
ingress, and again from the bins written back each time the pixel is
processed as a victim.

Aggressor selection
~~~~~~~~~~~~~~~~~~~

For victim v, every neighbour n that exists is a candidate. It qualifies
when

    16 * a0(n) > R * a0(v)

with both amplitudes taken from the peak entries as defined under
`Order of updates`_. Of the qualifying candidates, up to four with the
largest a0(n) are chosen, lower offset first among equal amplitudes. They
are applied in that order (slot 0 is the largest). A victim with no
qualifying candidate is skipped, and its bins and peak entry are left
unchanged.

Cancellation
~~~~~~~~~~~~

For each word w of victim v, in order from 0 to 31, and each chosen
aggressor n in slot order, every bin b of the word (4w to 4w+3) is updated as

    C = ( sum over k = 0 .. T-1 of K[z][o][k] * H[n][b-k] ) * S >> 15

    H[v][b] = max(0, H[v][b] - C)

where z is the zone of word w, o is the aggressor's offset, S is S1 in pass 1
and S2 in pass 2, and H[n][b-k] is 0 for b-k < 0. The products and the sum are
exact (the sum is below 2^27 and the scaled value below 2^35), and the shift
truncates. The result saturates at zero after each aggressor, not only at the
end of the word. Kernel taps are in units of 1/256 and the scale in units of
1/128, so S = 128 applies the kernel at full strength. Taps beyond T in a
kernel word are ignored.

Order of updates
~~~~~~~~~~~~~~~~

A tile goes through four phases: ingress, pass 1, pass 2 and peak output.
In each pass, victims are processed in pixel order, 0 to 127. Updates are made
in place, so the result is defined by this sequential order:

- Every read of H, for a victim or an aggressor, sees all writes of
  earlier victims in the same pass and of the earlier pass.
- Selection for victim v in a pass sees the peak entries of pixels
  0 to v-2 as rewritten in this pass, and the entries of pixels v-1 to 127 as
  they stood at the end of the previous phase. In particular, the entry of
  victim v-1 is read as it stood before v-1 was processed in this pass, and
  the victim's own entry is its entry from the previous phase.

A peak entry rewritten in a pass is computed from all 32 words of the victim
after their last aggressor.

The two scales exist because pass 2 works on bins that pass 1 has already
corrected. With S1 + S2 = 128 the total correction of an isolated pair of
pixels is the kernel once, split between the passes. Their reset values are
64 each.

Ingress
-------

in_ready is high in the cycle after one in which RUN is 1 and the previous
tile has finished (its last peak beat accepted, or the tile discarded, in
that cycle or earlier), and throughout the tile's ingress. RUN is sampled at
the tile boundary only, so clearing it during a tile lets that tile finish.
A write of RUN = 0 decided in the cycle of a tile's last peak beat still
lets the next tile start, and after a write of RUN = 1 decided in cycle X,
in_ready rises in cycle X + 2 at the earliest. A beat offered while in_ready
is low may be changed or withdrawn.

The block counts accepted beats from 0. A beat with in_last set at count
4,095 ends a good tile, which is then processed. A misframed tile sets
ERROR.FRAME and is discarded. No pass runs and no peak beat leaves for it.

- If in_last comes early (at count 0 to 4,094), the tile is discarded at
  that beat. The next beat is beat 0 of a new tile.
- If in_last comes late (not set at count 4,095), the tile is discarded at
  that beat, and further beats are accepted and dropped up to and including
  the next beat with in_last set. The beat after that is beat 0 of a new
  tile.

After a discarded tile, in_ready stays high if RUN is 1, and otherwise falls
until RUN is set. While beats are dropped, in_ready stays high whatever RUN,
and it follows RUN after the beat with in_last. in_ready is low from the cycle after the last beat of a
good tile until the cycle after its last peak beat is accepted.

Peak stream
-----------

After pass 2, the 128 peak entries leave in pixel order, one a beat. A beat
holds while pk_valid is high and pk_ready is low.

=========  ========================================
Bits       Field
=========  ========================================
15:0       a0, amplitude of the largest peak
22:16      b0, its bin
31:23      SEQ, tile sequence number (zero in revision A)
47:32      a1, amplitude of the second peak
54:48      b1, its bin
55         RESTART (zero in revision A)
62:56      pixel index p
63         last, set on pixel 127
=========  ========================================

Tile sequence (revision B from ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B from ECO 1 on, two fields of every peak beat let you count,
from the peak stream alone and modulo 512, the tiles lost between two tiles
that you received. Revision A drives both fields to zero.

SEQ is the number of tiles whose beat 0 was accepted since the core reset
ended, the tile itself included, modulo 512. The first tile after a core
reset therefore carries 1, and the count wraps from 511 to 0. Discarded
tiles count, because their beat 0 was accepted. Beats that are dropped
after a late in_last, up to the next beat with in_last set, are not beat 0
and do not count. SEQ is the same on every beat of a tile.

RESTART is 1 on every beat of the first tile whose peak beats leave after a
core reset, and 0 on every later tile. It is 1 even when that tile does not
carry SEQ 1, because one or more tiles after the reset were discarded.

To find lost tiles, compare each tile's SEQ with that of the tile you
received before it:

- With RESTART at 0, a step of n (modulo 512) means that n - 1 tiles, or
  n - 1 plus a multiple of 512, were discarded in between. A step of 1
  therefore means that no tile was lost, or a multiple of 512.
- With RESTART at 1, the block was reset since the previous tile, and the
  tiles before the reset cannot be counted. SEQ - 1 tiles after the reset
  were discarded.

The step counts tiles as the block framed them, that is, each beat 0 that it
accepted, which is not always the number of tiles that the sender meant:

- A missing in_last makes the tile late. Its extra beats are dropped up to
  and including the next tile's last beat, so the next tile loses all its
  beats without a beat 0. Two tiles are lost and SEQ steps by 2.
- A spurious in_last ends the tile early. The beat after it is counted as
  beat 0 of a new tile, which the tile's own in_last then ends early as
  well. One tile is lost and SEQ steps by 3.

tile_cycles is the number of clk_core cycles from the cycle in which the
last input beat of a tile is accepted to the cycle in which its last peak
beat is accepted. With four aggressors for every pixel and pk_ready held
high, it is at most 38,000.

Registers
---------

The registers are reached over APB (AMBA 3, with PREADY and PSLVERR) at
32-bit aligned byte addresses. apb_paddr[1:0] is ignored. Each access goes
from pclk to clk_core over a request and acknowledge handshake, so every
access has wait states: five at the rated clocks (at 1.0 and 1.1 GHz), and
six when its setup phase falls on the first pclk edge after presetn rises.
The counts inside and right after a core reset are given under `Core
reset (rst_core_n)`_.

========  ===========  ======  ===========  =============================================
Address   Name         Access  Reset        Fields
========  ===========  ======  ===========  =============================================
0x000     CTRL         rw      0x00000000   [0] RUN
0x004     STATUS       ro      0x00000000   [0] BUSY, a tile is in process
0x008     ERROR        rw      0x00000000   [0] FRAME, set by a misframed tile
0x00C     RATIO        rw      0x00000020   [7:0] R
0x010     SCALE        rw      0x00004040   [7:0] S1, [15:8] S2
0x014     TILES        ro      0x00000000   [15:0] tiles completed, modulo 2^16
0x400     KERNEL       rw      ..           kernel store, see below
========  ===========  ======  ===========  =============================================

Unused bits read 0 and ignore writes. ERROR.FRAME is set by the hardware
one cycle after BUSY falls for a discarded tile, and is otherwise an
ordinary bit, which you clear by writing 0. A set by a misframed tile wins
over a write to ERROR decided in the same cycle. No register has a read side
effect or a write-one-to-clear bit, so an access that is repeated (for
example across a reset) does no harm. TILES counts good tiles whose last
peak beat has been accepted, and steps in the cycle in which BUSY falls at
the end of such a tile.

BUSY is 1 from the cycle after beat 0 of a tile is accepted until the cycle
after the tile ends (its last peak beat is accepted, or it is discarded).

Kernel store
~~~~~~~~~~~~

The kernel store holds 128 words of 64 bits. Word {z[1:0], o[4:0]} (z * 32 + o)
holds the kernel of zone z and offset o, tap k in bits 8k+7:8k. Words with
o above 24 are not used. The store has no reset.

Word i is at byte addresses 0x400 + 8i (low half, bits 31:0) and
0x404 + 8i (high half, bits 63:32). A write to the low half goes to a 64-bit
holding register. A write to the high half writes the store word from the
written data and the holding register together. A read of either half reads
the store word and returns that half. The holding register is not readable,
and a core reset clears it.

Access rules
~~~~~~~~~~~~

- CTRL, STATUS, ERROR and TILES can be accessed at any time.
- RATIO, SCALE and the kernel store accept writes and kernel reads only while
  BUSY is 0. An access that is refused completes with PSLVERR, returns 0 and
  changes nothing. RATIO and SCALE can be read at any time.
- A write to STATUS or TILES, and any access to an address not listed,
  completes with PSLVERR and changes nothing. Reads return 0 there.
- An access is decided in the clk_core cycle in which the core side takes
  it. A write to RATIO, SCALE or the kernel store taken in the same cycle as
  beat 0 of a tile is accepted and applies to that tile.

To reconfigure while traffic runs, clear RUN, wait for BUSY to read 0,
write the configuration, then set RUN.

Resets
------

Each clock has its own reset. Both are asserted asynchronously and released
through a two-stage synchronizer in their own domain.

==============  ===============================  ==============================
Reset           Minimum length                   Also when both are given
==============  ===============================  ==============================
rst_core_n      4 clk_core cycles (4 ns)         4 pclk cycles (40 ns)
presetn         4 pclk cycles (40 ns)            4 pclk cycles (40 ns)
==============  ===============================  ==============================

The length covers the two synchronizer stages and two further edges, which
the clock gates pass because a domain's reset holds its gates open.

Core reset (rst_core_n)
~~~~~~~~~~~~~~~~~~~~~~~

- in_ready and pk_valid fall at once and stay low through the reset.
- The tile in process is discarded, and no further peak beat of it leaves.
- CTRL, ERROR, RATIO, SCALE, TILES, STATUS and the kernel holding register
  take their reset values. RUN is therefore 0, and in_ready stays low after
  the reset until RUN is set. The kernel store and the histogram banks keep
  their contents.
- The APB side sees the core reset within four pclk cycles of its
  assertion, and until four pclk cycles after the core leaves reset. In that
  time every access completes with PSLVERR without reaching the core (two
  wait states, one more right after an APB reset as described below), and
  returns 0.
- An access that the APB side began before it saw the core reset takes
  effect before the reset or not at all. It completes with PSLVERR unless
  its acknowledge reached the APB side first, in which case it took effect
  before the reset.
- After the APB side stops seeing the core reset, the two sides confirm the
  reset over a second handshake before the next access reaches the core. An
  access that starts in that time waits for it, with up to four more wait
  states (nine at the rated clocks, as the unit test
  first_access_after_core_reset measures).

APB reset (presetn)
~~~~~~~~~~~~~~~~~~~

- apb_pready falls at once and stays low through the reset.
- The core side is not reset. A tile in process continues, and the
  registers keep their values. An access in flight may or may not take
  effect.
- After the reset, the APB side waits until the core side has finished any
  access in flight before it passes the next access on, so that access only
  gets more wait states.
- The APB side leaves its reset on the second pclk edge after presetn rises.
  An access whose setup phase falls on the first of those edges is therefore
  taken one edge late and has one more wait state than the same access
  started later. Inside a core reset such an access completes with PSLVERR
  after three wait states instead of two.

Both resets
~~~~~~~~~~~

Given together, with each at least 4 pclk cycles long, every register of
the block takes its reset value from any start state.

Scan
----

In mode shift (scan_mode and scan_en high), both clocks run at 10 ns and each
of the eight chains shifts from scan_in[i] to scan_out[i]. Chains 0 to 6 are
in clk_core and chain 7 in pclk. While scan_mode is high, each synchronized
reset follows its reset port directly, so that test patterns control it.
Every clock gate passes the clock while scan_en is high.
