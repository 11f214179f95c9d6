Selkirk-CTR interface specification
===================================

Selkirk-CTR tracks the spreading code of an optical crosslink from photon
time tags. Four quadrant partitions (``ctr_quad``, instances ``u_quad0`` to
``u_quad3``) map tags to code phase, count them in lag counters and fold them
into histograms. The top (``ctr_top``) runs the code NCO and the delay-lock
loop, sums the histograms, searches them for the coarse code phase and
talks to the host over two 32-bit packet ports.

Every result that this document defines is keyed to tag time, never to a
core cycle, so the same tags and commands give the same telemetry, snapshots
and dumps whatever clock drives the core. The exceptions are stated where
they occur:

- drop counts during a reset, and telemetry lost to back-pressure,
- tags from before E1 that a quadrant held frozen for a stream pops late,
- where the epochs lag the tags, which tags between E1 and E2 are binned,
  since E2 then waits for the end of the stream (Dump and coarse search),
- in a masked quadrant, entries that arrive while epoch k+1 is computed may
  activate epoch k or only k+1 (Delay-lock loop and NCO).

Numbers are unsigned unless stated. ``x[a:b]`` is a bit field, bit 0 the
least significant. "Mod 2^n" arithmetic wraps.

Top-level ports
---------------

=================  =====  ======  ==========  ===========================================
port               dir    width   clock       function
=================  =====  ======  ==========  ===========================================
clk_osc            in     1       --          terminal oscillator, 120 MHz
clk_nav            in     1       --          navigation time base, 102.3 MHz
scan_clk           in     1       --          test clock, 25 MHz, scan shift only
rst_n              in     1       async       power-on reset, active low
test_mode          in     1       static      1 in scan shift, 0 in functional modes
scan_en            in     1       scan_clk    scan shift enable
scan_in            in     21      scan_clk    scan chain inputs
scan_out           out    21      scan_clk    scan chain outputs
tdc_clk            in     1       --          tag clock forwarded by the TDC, 100 MHz
tag_valid          in     4       tdc_clk     one bit per quadrant
tag_time0..3       in     32      tdc_clk     time tag of quadrant 0 to 3
pkt_in_valid       in     1       clk_osc     host to block
pkt_in_ready       out    1       clk_osc
pkt_in_data        in     32      clk_osc
pkt_out_valid      out    1       clk_osc     block to host
pkt_out_ready      in     1       clk_osc
pkt_out_data       out    32      clk_osc
=================  =====  ======  ==========  ===========================================

Scan chains 0 to 15 belong to the partitions (chain ``4q+i`` is chain ``i``
of quadrant ``q``), chains 16 to 20 to the top. Chain 0 of each partition
holds its tdc_clk registers.

Time tags
---------

The TDC contract: a tag is 32 bits, ``tag_time[31:8]`` counts tdc_clk
periods (mod 2^24) and ``tag_time[7:0]`` is the fine time in 1/256 of a
period. One tag LSB is therefore 39.0625 ps and tag time wraps every
167.77 ms. A tag presented in tdc_clk cycle *n* carries ``tag_time[31:8]``
equal to *n* (mod 2^24) in the TDC's count. Each quadrant receives at most
one tag per tdc_clk cycle, and its tags never decrease in tag time (mod
2^32, within half the range). Tags are sampled on the rising edge of
tdc_clk at which ``tag_valid`` is 1; they change no earlier than 1.0 ns and
settle no later than 4.5 ns after the rising edge before it.

Idle markers
~~~~~~~~~~~~

The FIFO write side of a quadrant counts tdc_clk cycles without a tag. After
``MARKER_IDLE`` = 16 such cycles it inserts a time marker whose time is the
last tag's time plus 16 x 256, and it inserts a further marker after every
further 16 idle cycles, each 16 x 256 later than the one before. Every tag
presented, dropped or not, restarts the count and sets the next marker's
base. A quadrant that has seen no tag since its tdc domain left reset
inserts no markers. Markers move epochs, snapshots and freezes exactly as a
tag with the same time would, but are neither counted as detections,
lag-counted nor binned. A marker due while the FIFO is full or ``tag_hold``
is asserted is discarded and not counted anywhere.

Tag FIFO and drops
~~~~~~~~~~~~~~~~~~

Each quadrant has a 16-entry asynchronous FIFO of 33-bit entries
(``{marker, time[31:0]}``) from tdc_clk to core_clk with Gray-coded
pointers. A tag is dropped when it meets a full FIFO, while ``tag_hold`` is
asserted (during a reset sequence, see Resets), or while the tdc domain is in
reset. Dropped tags are counted in DROPPED, which only ``rst_n`` clears.
Tags presented in the first three tdc_clk cycles after ``rst_n`` rises may
be lost without being counted. Every tag presented with ``tag_valid`` from
the fourth cycle on is counted in PROCESSED or in DROPPED, exactly once,
also across resets and clock fallbacks::

    tags presented = PROCESSED + DROPPED

Epochs
------

An epoch *k* is the tuple (T_k, phi_k, r_k, flags_k):

==========  ======  ===============================================================
field       bits    meaning
==========  ======  ===============================================================
T_k         32      reference tag time
phi_k       32      code phase at T_k, in 2^-17 half-chips; ``phi[31:17]`` is the
                    half-chip index (mod 32,768), ``phi[16:0]`` the fraction
r_k         24      chip rate, in 2^-32 half-chips per tag LSB
flags_k     2       bit 0 FREEZE (binning stops), bit 1 THAW (binning restarts)
==========  ======  ===============================================================

The code has 16,384 chips, so 32,768 half-chips. A rate of 2^24-1 is
0.0039 half-chips per LSB, 100 million half-chips per second.

Activation
~~~~~~~~~~

Each quadrant holds one current and one pending epoch. An epoch broadcast
by the top becomes pending. The pending epoch is activated by the first tag
or marker at the FIFO output whose time *t* satisfies ``(t - T) mod 2^32 <
2^31``. On activation, before the activating entry is mapped:

1. every lag counter is copied to its snapshot register and cleared (the
   snapshot of the epoch that just ended),
2. the pending epoch becomes current and pending becomes empty,
3. a FREEZE flag stops binning, a THAW flag restarts it,
4. SNAP_COUNT increments and ``stat_flags`` bit 0 toggles.

The activating entry and all later entries are mapped with the new epoch.

A broadcast that reaches a quadrant whose pending epoch has not been
activated replaces that epoch. This happens only in a masked quadrant,
since the NCO waits for every unmasked quadrant's activation. A new epoch
without flags carries the FREEZE and THAW flags of the epoch that it
replaces, and THAW wins where both are set, as on one epoch. A new epoch
with flags of its own keeps them, so that binning ends as it would after
activating the epochs one after another.

Entries that arrive while no epoch is current are counted in PROCESSED (tags
only) and NOEPOCH, and are neither lag-counted nor binned.

Phase mapping
~~~~~~~~~~~~~

For a tag with time *t* under current epoch (T, phi, r)::

    d  = (t - T) mod 2^32           ; must be below 2^24
    p  = d[23:0] * r                ; 48-bit product
    h  = (phi + p[46:15]) mod 2^32  ; phase, 2^-17 half-chips
    hc = h[31:17]                   ; half-chip index, 0..32767
    bin = hc[10:0]                  ; histogram bin, 0..2047

If ``d`` is 2^24 or more the tag is still mapped with ``d[23:0]`` and
the sticky flag EPOCH_LATE is set.

Lag counters
~~~~~~~~~~~~

A quadrant has ``LAG_COUNT`` (L, even, 12 to 32; built with 24) lag
counters of 20 bits. Counter *j* (0 to L-1) has the offset ``o_j = j - L/2``
half-chips; counter L/2 is the prompt. For every tag mapped while the
quadrant's TRACK bit is 1, counter *j* increments when the code chip
``((hc + o_j) mod 32768) >> 1`` is 1. Chip *c* is bit ``c[4:0]`` of code word
``c[13:5]``. An epoch period holds at most 2^16 tags, so a counter cannot
wrap. Markers and tags mapped while TRACK is 0 change no counter.

Histogram
~~~~~~~~~

A quadrant has 2,048 bins of 16 bits, two bins to a 32-bit word: bin *b* is
in word ``b[10:1]``, bits 15:0 for even *b* and 31:16 for odd *b*. Words 0 to
511 are in histogram memory 0 and words 512 to 1023 in memory 1. Each tag
mapped while TRACK is 1 and binning is on adds one to its bin. A bin at
65,535 stays at 65,535 and sets the sticky flag HIST_OVERFLOW; an increment
never carries into the other bin of the word. Detections while binning is
off are counted in UNBINNED. Binning is on after reset (see Resets for the
memory clear) and off from the activation of a FREEZE epoch to the
activation of the next THAW epoch. It is also off in a quadrant held for
a stream, from the top's decision to start the stream to its next THAW
activation (see Dump and coarse search).

Hits on one word in consecutive or nearby cycles are counted exactly: the
result of any sequence of detections equals the result of processing them
one after another.

Dump and coarse search
----------------------

A dump is requested with the DUMP command, naming a freeze epoch E1 and a
thaw epoch E2 by their epoch numbers (see Top registers, EPOCH_NUM). The
request is refused, with an ERROR packet, when any of these holds:

- E1 is not later than the last epoch number already broadcast (before the
  first broadcast after a reset, every E1 is later),
- ``(E2 - E1) * EPOCH_PERIOD < 2^19`` tag LSB (20.48 us; the stream of 1,024
  words at 102.3 MHz takes 10.0 us, and the rest is margin for the skew
  between quadrants),
- a dump or its search is in progress (STATUS bit 3 or 4 set), since a dump
  and its search use the summed-histogram memory, which holds one histogram,
- E1 is not later than the E2 of an accepted dump whose E2 has not been
  broadcast.

An accepted dump sets FREEZE on epoch E1 and THAW on epoch E2 in the
broadcast. The dump's mask is the quadrant mask in force at epoch E1 (see
Delay-lock loop and NCO). STATUS bit 4 (dump pending) is set from the
DUMP's acceptance until its stream has been read, and bit 3 (search busy)
from then until its SEARCH_RESULT packet is sent. The THAW goes out on E2
also when E2 comes after the search, and after a restart of the NCO it goes
out on the epoch of the new numbering that is numbered E2.

The top starts the stream once every quadrant, masked or not, reports
``frozen`` and at least one quadrant has activated E1 since E1 was
broadcast. It then reads words 0 to 1023 from all four quadrants in one
aligned stream (one word a cycle), and each quadrant writes zero to each
word as it streams it. A quadrant reports ``frozen`` while any of these
holds:

- it has activated a FREEZE epoch and not yet the next THAW epoch,
- it has popped no tag since its FIFO pointers were last cleared (by
  ``rst_n``, CORE_RESET or TDC_RESET) and its FIFO's read side is empty,
  since nothing of it is then in flight and without tags it would never
  reach E1,
- it is held for a stream (below).

A quadrant that has not frozen is never cleared, since it may still be
binning detections from before the window.

The condition on E1 stops a TDC_RESET sent between the broadcast of E1 and
its time from starting the stream before the window opens. Every FIFO is
then empty and every quadrant idle and frozen, while the tags that follow
are from before E1 and are binned into this dump. With every quadrant dark
the dump waits, and STATUS bit 4 stays set.

A quadrant that reports ``frozen`` when the top decides to start the stream
is held: it keeps reporting ``frozen`` and answers every read from that
decision to the read of word 1023, even if its first tag after a FIFO clear
arrives meanwhile. A held quadrant bins nothing that it pops from the
decision on until its next THAW activation. Its pops are counted in
UNBINNED, and a FREEZE epoch activated meanwhile keeps binning off. The
latency from the decision to the first read is given under Partition
interface.

The top broadcasts E2 only once the stream has been read, so no quadrant
activates a THAW while the stream reads, and every word of the stream is
the word at its address. Where the epochs lag the tags, each epoch is
activated as soon as it is broadcast, and E2 then waits for the end of the
stream. Which tags between E1 and E2 are binned depends in that case on
the core clock.

Two consecutive words (2r and 2r+1) from the four quadrants give four summed
bins, written as row r of the summed-histogram memory: bin ``4r+i`` in
bits ``16i+15:16i``. A summed bin saturates at 65,535. The words of a
quadrant masked at E1 are streamed and cleared but not added, so that
counts from before its mask are gone when it is unmasked.

The search then correlates the summed histogram H with the folded code F
(2,048 entries of 8 bits, written by the host) for each offset *o* from
SEARCH_START to SEARCH_START + SEARCH_SPAN - 1 (mod 2,048)::

    C(o) = sum over b = 0..2047 of H[b] * F[(b + o) mod 2048]

and reports the largest C(o) and its offset (the first in search order on a
tie) in a SEARCH_RESULT packet. Each offset takes 513 cycles, so a full
span of 2,048 takes about 8.7 ms at 120 MHz. The SATURATED flag of the
result packet is the OR of the summed-bin saturation and every bin overflow
since the previous stream in a quadrant unmasked at E1. Every stream clears
each quadrant's record of bin overflows, since it clears every word. The
dump also clears HIST_OVERFLOW of the quadrants unmasked at E1, and a
quadrant masked at E1 keeps it.

Delay-lock loop and NCO
-----------------------

A write of the quadrant mask (CTRL[7:4]) takes effect at an epoch, not at
once: the mask in force at epoch *k* is CTRL[7:4] as it stands when epoch
*k* is broadcast, and a write acts from the next broadcast on. A dump uses
the mask of its epoch E1, and the loop the mask of each snapshot's epoch,
so that a dump and the loop read the same mask in both functional modes.
A write within a few hundred nanoseconds of a broadcast may fall on either
side of it.

The NCO numbers epochs from 0 at each start (CTRL.RUN rising). Epoch 0 is
(EPOCH_TIME0, PHASE0, RATE0) and epoch 1 is epoch 0 advanced by one period
with the same rate. For k >= 1, epoch k+1 is computed from the snapshot of
epoch k-1 (the counts between T_(k-1) and T_k), which every quadrant
unmasked at epoch k-1 provides when it activates epoch k::

    T_(k+1)   = T_k + P                                  (mod 2^32)
    phi_(k+1) = phi_k + (r_k * P)[46:15] + a_k           (mod 2^32)
    r_(k+1)   = clamp(r_k + b_k, 0, 2^24 - 1)

where P is EPOCH_PERIOD (24 bits, at least 2^18) as it stands when epoch k
is broadcast, one value for both sums. A write of EPOCH_PERIOD therefore
acts on the step from the first epoch broadcast after it, and a write
within a few hundred nanoseconds of a broadcast may fall on either side of
it. With S_j the sum of
snapshot counter *j* over the quadrants unmasked at epoch k-1, prompt index m = L/2 and
spacing s = DLL_SPACING (1 to L/2 - 1; other values act as 1)::

    E   = S_(m-s)
    La  = S_(m+s)
    F   = (S_0 + S_(L-1)) >> 1
    num = La - E                                   (signed)
    den = E + La - 2F + POISSON_W                  (signed; 1 where below 1)
    D   = clamp(trunc(num * 4096 / den), -32768, 32767)
    a_k = D * 2^KP     (32-bit two's complement, KP = DLL_GAIN[3:0])
    b_k = D >>> KI     (arithmetic shift, KI = DLL_GAIN[7:4])

``trunc`` rounds toward zero. A local phase behind the received code gives
La above E, so D is positive and advances the phase. With CTRL.LOOP at 0,
a_k and b_k are 0.

Epoch 0 is broadcast at start and epoch 1 about 12 core cycles after every
quadrant unmasked at epoch 0 has activated epoch 0. Epoch k+1 is broadcast
as soon as it is computed, 85 to 120 core cycles after the last activation
of epoch k that it waits for, and a telemetry packet for it is sent. It
waits longer only while the previous telemetry packet waits for the
egress FIFO, while a DUMP is being decided, or while it is a dump's E2 and
the dump's stream has not been read. With every quadrant masked, each epoch
is broadcast as soon as it is computed, without waiting for tags.

Packets
-------

A packet is a header word and ``len`` payload words, sent on consecutive
accepted beats (valid and ready high on one clk_osc edge); gaps are allowed.
``pkt_out_valid`` and ``pkt_out_data`` hold until the beat is taken.

=========  ===============================
bits       header field
=========  ===============================
31:24      type
23:16      len, payload words (0 to 255)
15:0       argument
=========  ===============================

Host to block
~~~~~~~~~~~~~

=====  ============  ===  ====================================================
type   name          len  payload and action
=====  ============  ===  ====================================================
0x01   REG_WRITE     2    address, data
0x02   REG_READ      1    address; answered by READ_DATA
0x10   CORE_RESET    0    core domain reset sequence
0x11   TDC_RESET     0    tdc domain reset sequence
0x12   CLOCK_SELECT  0    argument bit 0: 0 clk_osc, 1 clk_nav
0x20   DUMP          2    freeze epoch E1, thaw epoch E2
=====  ============  ===  ====================================================

A packet with another type, or with a ``len`` other than the table's, is
answered by ERROR code 1, and its payload words are read and discarded.
Packets are executed in arrival order. CORE_RESET, TDC_RESET and
CLOCK_SELECT with ``len`` 0 act at ingress on clk_osc, need no core clock
and are not passed to the core. A CORE_RESET's HOLD phase (see Resets)
lasts until the core has executed every packet received before it and the
answers have left the egress FIFO, so each REG_READ ahead of it is
answered. If responses are back-pressured for so
long that HOLD reaches its limit, the core discards whatever it has not
read when HOLD ends.

Block to host
~~~~~~~~~~~~~

=====  ==============  ===  =============================================================
type   name            len  payload
=====  ==============  ===  =============================================================
0x82   READ_DATA       2    address, data
0x90   TELEMETRY       8    k+1, E, La, F, D (sign-extended), r_(k+1), phi_(k+1), T_(k+1)
0xA0   SEARCH_RESULT   4    E1, offset, C[31:0], {SATURATED, 27'b0, C[35:32]}
0xE0   ERROR           1    code
=====  ==============  ===  =============================================================

The argument field of every outgoing header is 0. ERROR codes: 1 unknown
type or wrong length, 2 code memory write refused (quadrant tracking), 3
dump refused, 4 folded-code write refused (search running), 5 unmapped
register address. A READ_DATA of an unmapped address returns data 0 after
ERROR 5. Responses leave in the order of the commands that caused them.
A telemetry or search result packet is never split by another packet; it
is sent only when the egress FIFO has room for the whole packet, and
otherwise is discarded and counted in TELEM_LOST.

Registers
---------

A register address is ``{target[15:12], offset[11:0]}``. Target 0 is the
top, targets 1 to 4 are quadrants 0 to 3, and target 15 writes all four
quadrants (reads from target 15 are unmapped). Bits 31:16 of the address
word are ignored. Writes to read-only registers are ignored, and
write-only registers read 0.

Top registers
~~~~~~~~~~~~~

=============  ======  ====  ==================================================
name           offset  acc   fields
=============  ======  ====  ==================================================
ID             0x000   r     0x5E1C_0001
CTRL           0x001   rw    0 RUN, 1 LOOP, 7:4 quadrant mask (1 = used,
                             acts from the next epoch), reset 0xF0
EPOCH_PERIOD   0x002   rw    23:0, values below 2^18 read and act as 2^18,
                             reset 2^18
EPOCH_TIME0    0x003   rw    T_0
PHASE0         0x004   rw    phi_0
RATE0          0x005   rw    23:0 r_0
DLL_GAIN       0x006   rw    3:0 KP, 7:4 KI
DLL_SPACING    0x007   rw    3:0 s, reset 1
POISSON_W      0x008   rw    15:0
STATUS         0x009   r     0 clk_nav selected, 1 switch busy, 2 NAV_LOST
                             (sticky, set once for each stop of clk_nav),
                             3 search busy, 4 dump pending
STATUS_CLEAR   0x00A   w     a 1 in bit 2 clears NAV_LOST, within 16
                             core_clk cycles (the bit lives on clk_osc)
EPOCH_NUM      0x00B   r     last epoch number broadcast
RATE           0x00C   r     r of the last epoch broadcast
PHASE          0x00D   r     phi of the last epoch broadcast
SEARCH_START   0x00E   rw    10:0
SEARCH_SPAN    0x00F   rw    11:0, 1 to 2,048, reset 2,048
TELEM_LOST     0x010   r     packets discarded for lack of room
FOLD           0x400   rw    +0 to +511: folded code, entry b in word b>>2, byte b[1:0]
SUM            0x800   r     +2r: bits 31:0, +2r+1: bits 63:32 of summed row r
=============  ======  ====  ==================================================

Registers without a stated reset value reset to 0. A dump or search is in
progress while STATUS bit 3 or 4 is set (see Dump and coarse search).
Writes to FOLD and reads of SUM and FOLD are then refused with ERROR 4 (a
read then returns data 0). Clearing CTRL.RUN stops the broadcast; the
quadrants keep their current epoch.

Quadrant registers
~~~~~~~~~~~~~~~~~~

=============  ======  ====  ==================================================
name           offset  acc   fields
=============  ======  ====  ==================================================
CODE           0x000   rw    +0 to +511: code word w; w even in code memory 0
                             at w>>1, odd in code memory 1
QCTRL          0x200   rw    0 TRACK
QSTATUS        0x201   r     0 HIST_OVERFLOW, 1 EPOCH_LATE, 2 CODE_REFUSED,
                             3 frozen, 4 seen a tag since core reset (a
                             TDC_RESET leaves it set; sticky flags: 0 to 2)
QSTATUS_CLEAR  0x202   w     a 1 in bit 0, 1 or 2 clears that sticky bit of
                             QSTATUS
PROCESSED      0x203   r     tags popped from the FIFO, cleared only by rst_n
DROPPED        0x204   r     tags dropped, cleared only by rst_n
UNBINNED       0x205   r     tags mapped while binning was off
NOEPOCH        0x206   r     tags popped with no current epoch
SNAP_COUNT     0x207   r     epoch activations since core reset
LAST_TIME      0x208   r     time of the last tag or marker popped
OCCUPIED       0x209   r     core cycles in which the FIFO's read side was
                             not empty, since core reset, as captured by the
                             last read of POPPED
POPPED         0x20A   r     entries (tags and markers) popped, since core
                             reset; a read also captures OCCUPIED
LAG_SNAP       0x220   r     +j: snapshot of lag counter j, j < LAG_COUNT
=============  ======  ====  ==================================================

A write to CODE while TRACK is 1 is refused: the memory is unchanged,
CODE_REFUSED is set and ERROR 2 is sent. A target-15 CODE write gives one
ERROR 2 for the packet when some quadrants track, and the quadrants that do
not track take the word. A read of CODE while TRACK is 1
returns 0. DROPPED is kept in the tdc domain as a Gray count and read
through a synchronizer, so a read during drops may lag by up to four counts.

Clocks and clock switching
--------------------------

core_clk is clk_osc or clk_nav, chosen by a glitch-free mux at the top. The
selection after ``rst_n`` is clk_osc. A CLOCK_SELECT for the other source
starts a switch: the running source's gate closes on that source's falling
edge, then the new source's gate opens on its own falling edge, so core_clk
has no pulse shorter than the shorter half period of the two sources. A
switch is busy until the new gate is open. A further CLOCK_SELECT is held,
not refused, until the previous switch has ended and core_clk has run
4 us (480 clk_osc cycles) on its source; a select of the source already in
use does nothing. While a select is held, ``pkt_in_ready`` is low, so the
packets behind it wait at the port.

A clk_osc monitor samples a clk_nav toggle flop through a synchronizer.
After 16 clk_osc cycles without a change it sets NAV_LOST. If clk_nav is
selected it then resets the nav side of the mux, core_clk falls back to
clk_osc within 4 clk_osc cycles and the selection reads clk_osc. A later
CLOCK_SELECT of clk_nav while clk_nav is lost is held until clk_nav runs
again.

The nav leg of the mux is an enable latch, transparent while clk_nav is
low and with an asynchronous clear, followed by an AND with clk_nav. On a
fallback the nav side's handshake is reset first, which closes the latch at
once if clk_nav is low, or at its next low phase if it runs. Two clk_osc
cycles later a reset synchronizer on clk_nav clears the latch, which forces
low a gate left open by a clk_nav stopped high. core_clk has no pulse
shorter than the shorter half period of the two sources when clk_nav stops
high or low and restarts at any time, with one exception: a rising clk_nav
edge that meets the handshake reset within the latch's setup and hold
window can leave a runt pulse. Both events are asynchronous, so this window
can't be closed. A fallback stops core_clk for about
175 ns from clk_nav's last edge (16 monitor cycles, the synchronizer and
the clk_osc gate's opening), longer than the 160 ns that a tag FIFO holds
at one tag per tdc_clk cycle, so tags can be dropped; they are counted in
DROPPED.

Modes
~~~~~

==========  =========  =======  =========================================
mode        test_mode  scan_en  clocks
==========  =========  =======  =========================================
func_osc    0          0        core_clk from clk_osc; clk_nav, tdc_clk
func_nav    0          0        core_clk from clk_nav; clk_osc, tdc_clk
scan_shift  1          1        scan_clk on every tree
==========  =========  =======  =========================================

In scan shift, test clock muxes replace clk_osc, clk_nav, core_clk and
tdc_clk by scan_clk, reset synchronizer outputs are forced inactive and the
clock gates are forced open.

Resets
------

``rst_n`` asserts asynchronously and resets every domain, the clock
selection and all counters. It must be held low for at least 100 ns with
every clock running (three cycles of the slowest functional clock and the
synchronizer depth). Each reset source is synchronized once into each domain
that must see it.

After ``rst_n`` rises, and after each soft reset, the top runs a sequence on
clk_osc. The block is "in reset" from the end of the command (or from
``rst_n`` low) until ``pkt_in_ready`` rises again at the end of the sequence.

===========  =================  ===================================================
phase        clk_osc cycles     action
===========  =================  ===================================================
HOLD         64 (TDC_RESET),    ``tag_hold``: quadrants drop and count new tags;
             64 to 4,096        FIFOs and pipelines drain into the core; a
             (CORE_RESET)       CORE_RESET holds until the core has executed
                                every packet received before it and the
                                egress FIFO is empty
RESET        64                 domain reset asserted, FIFO pointers of both
                                sides cleared together
CLEAR        1,536              core resets only: each quadrant writes zero to all
                                1,024 histogram words (1,024 core cycles, at most
                                10.0 us on clk_nav)
===========  =================  ===================================================

A CORE_RESET's HOLD reaches 4,096 cycles only when responses are
back-pressured. RESET is long enough that the FIFO's core side sees the
pointer clear for more than 16 core cycles, also when a clk_nav fallback
stops core_clk for its 175 ns during the phase.

After ``rst_n`` the sequence starts at RESET (nothing to drain). The
minimum length of each reset, from its command's last word (or from
``rst_n`` rising) to ``pkt_in_ready`` rising, is therefore:

============  ==========================  =======================
reset         domains                     length in clk_osc cycles
============  ==========================  =======================
rst_n         all                         64 + 1,536 after rst_n rises
CORE_RESET    core (not the counters      HOLD + 64 + 1,536, HOLD from
              that only rst_n clears)     64 to 4,096
TDC_RESET     tdc side of every quadrant  64 + 64
============  ==========================  =======================

``pkt_in_ready`` is low throughout. ``tag_hold`` is held through CLEAR, so
every detection processed after a reset is binned into a cleared histogram.
A core reset keeps the clock selection, NAV_LOST, PROCESSED and DROPPED,
and clears everything else in the core domain: registers (to their reset
values, so tracking and the NCO stop), epochs, lag counters and snapshots,
and a search in progress is abandoned without a result. A core reset keeps
the CODE and FOLD memory contents; after ``rst_n`` both are unknown until
written. A tdc reset clears the tag capture, idle-marker state and
the FIFO; the core domain keeps its epochs and counters.

Packets across a reset
~~~~~~~~~~~~~~~~~~~~~~

Ingress marks the first word of each packet in a 33rd FIFO bit. A core reset
discards the rest of any packet that the core was reading when RESET
began. Egress always completes a packet whose header has left the egress
FIFO: if a core reset clears the FIFO in the middle of a packet, the missing
payload words are sent as 0xDEAD_BEEF, so such a READ_DATA can carry
0xDEAD_BEEF as its address. Beyond HOLD's limit, no reset waits for
``pkt_out_ready``.

Further rules
-------------

- Telemetry is sent for each computed epoch, from epoch 2 on; with
  CTRL.LOOP at 0, D is still computed and reported, and only a_k and b_k
  are 0.
- A DUMP with E2 not later than E1 is refused (ERROR 3).
- A refused SUM or FOLD read gives ERROR 4 and then READ_DATA with data 0.
- READ_DATA echoes the address word as it was sent; unused register bits
  read 0.
- LAST_TIME, EPOCH_NUM, RATE and PHASE read 0 before the first entry or
  broadcast, and OCCUPIED before the first read of POPPED.
- FREEZE and THAW on one epoch: THAW wins. UNBINNED counts every tag mapped
  while binning is off, whatever TRACK is.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two tags of one quadrant on one histogram word, any distance
     - every increment counted (forwarding)
   * - epoch broadcast while one is pending, in an unmasked quadrant
     - cannot happen: epoch k+1 waits for every unmasked quadrant's
       activation of k
   * - epoch broadcast while one is pending, in a masked quadrant
     - the new epoch replaces the pending one; one without flags carries
       the replaced epoch's FREEZE and THAW, THAW winning, and one with
       flags keeps its own
   * - EPOCH_PERIOD write during an epoch
     - acts on the step from the next broadcast, for both T and phi
   * - host CODE write while TRACK is 1
     - refused, ERROR 2, CODE_REFUSED
   * - host register read and DLL snapshot read on the configuration bus in
       one cycle
     - DLL first; the host read waits
   * - DUMP while a dump or its search is in progress
     - refused, ERROR 3
   * - DUMP after a search whose E2 has not been broadcast
     - accepted if its E1 is later than that E2, else refused, ERROR 3
   * - FOLD or SUM access while a dump or search is in progress
     - refused, ERROR 4
   * - CLOCK_SELECT while a switch or its 4 us hold-off runs
     - held in order, then executed
   * - CORE_RESET with commands queued ahead of it
     - every one executed and answered before RESET, unless responses are
       back-pressured until HOLD's limit
   * - CORE_RESET or TDC_RESET while a sequence runs
     - cannot happen: ingress is not ready
   * - clk_nav lost while selected
     - fallback to clk_osc, NAV_LOST
   * - clk_nav fallback during a reset sequence
     - the sequence completes; every FIFO pointer is cleared
   * - telemetry with no room in the egress FIFO
     - discarded, TELEM_LOST
   * - tag on a full FIFO, during a reset sequence
     - dropped, DROPPED
   * - freeze epoch reached while TRACK is 0
     - window still opens; nothing binned
   * - CTRL mask write while a dump is pending or streams
     - acts from the next epoch; the dump keeps the mask of its epoch E1
   * - first tag after a FIFO clear reaching a quadrant while the stream
       reads it
     - the quadrant stays frozen, every word is read and cleared, and
       nothing it pops is binned until its next THAW activation
   * - E2 computed while the stream reads
     - its broadcast waits for the end of the stream
   * - TDC_RESET between the broadcast of E1 and its time
     - the stream waits until a quadrant activates E1
   * - every quadrant dark through a dump
     - the dump waits with STATUS bit 4 (dump pending) set
   * - HIST_OVERFLOW set in a quadrant masked at E1
     - kept; the overflow does not set SATURATED, since the stream clears
       the bin

Partition interface
-------------------

The top talks to each ``ctr_quad`` over these core_clk signals. All are
registered at the sending side, except ``stat_flags[1]`` (below).

==================  ====  =====================================================
signal              dir   protocol
==================  ====  =====================================================
epoch_toggle        in    a change makes epoch_time, epoch_phase, epoch_rate and
                          epoch_flags (stable from the cycle of the change) the
                          pending epoch
cfg_valid           in    one-cycle request: cfg_write, cfg_addr[9:0] (quadrant
                          offset), cfg_wdata; one request outstanding at a time
rd_valid, rd_data   out   exactly one rd_valid pulse for each request, exactly
                          4 cycles later; for a read rd_data is the register
                          (0 for an unused offset), for a write rd_data[0] is 1
                          when the write was refused
dump_read,          in    dump_data is word dump_addr exactly 3 cycles after
dump_addr                 dump_read, and that word is then written to zero;
                          only while frozen
stat_flags          out   0 toggles on each epoch activation, 1 frozen,
                          2 HIST_OVERFLOW, 3 seen a tag since core reset,
                          4 histogram clear busy, 5 no epoch pending, 6 a bin
                          overflow since the last stream, 7 zero
stat_tag_time       out   LAST_TIME
tag_hold            in    tdc domain, synchronized at the top: drop new tags
fifo_clear_tdc,     in    FIFO pointer clear, synchronized into each side at the
fifo_clear_core           top; high together for the RESET phase (64 clk_osc
                          cycles)
core_rst_n,         in    core domain reset; core_por_n is rst_n alone, for
core_por_n                PROCESSED
tdc_rst_n,          in    tdc domain reset; tdc_por_n is rst_n alone, for
tdc_por_n                 DROPPED
==================  ====  =====================================================

After core_rst_n rises the quadrant writes zero to all 1,024 histogram words
(``stat_flags[4]`` high meanwhile); the top holds tags off until then.

The top decides to start a stream at a core_clk edge at which every
``stat_flags[1]`` is high. It presents the read of word 0 in
the cycle right after that edge and words 1 to 1023 in the 1,023 cycles that
follow, with no gap. A quadrant that sees a read in the cycle after an edge
at which its ``stat_flags[1]`` was high holds the flag high for as long as
reads follow each other cycle by cycle and for one cycle after the last,
answers every one of those reads, and bins nothing from that read on until
its next THAW activation. The quadrant sees the decision only through the
read of word 0, so the top must present that read in the cycle right after
the edge. ``stat_flags[1]`` then follows ``dump_read`` through logic, with
no register between the two pins. After the hold the flag reports the
FREEZE and THAW state and the idle FIFO alone. The top changes
epoch_toggle for an epoch with THAW only when no stream reads.

``stat_flags[6]`` is set by an increment that meets a bin at 65,535 and
cleared by the reads of a stream. QSTATUS_CLEAR does not clear it.

``stat_flags[5]`` falls two edges after a change of epoch_toggle and rises at
the activation of the pending epoch. The top takes a quadrant as having
activated E1 when it sees the flag high from the third edge after the
broadcast of E1 on, since a high seen earlier can come from an older epoch.

Throughput
----------

Each quadrant's pipeline takes one entry from its FIFO in every core cycle
in which the FIFO's read side is not empty and never stalls. The bench
reports ``FIGURE detections_per_kcycle N``: detections taken per 1,000 such
cycles, for the worst quadrant of the workload run, computed as
``1000 * POPPED / OCCUPIED`` over the workload (which has no idle gaps, so no
markers). It must be 1,000.
