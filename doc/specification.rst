IQC specification
=================

The IQC block corrects I/Q imbalance and four-way interleave mismatch ahead of one
8.5 GS/s interleaved DAC. Every ``clk_dsp`` cycle it takes a vector of eight complex
samples, filters each sample with a widely-linear six-tap filter of its own lane, and
sends eight corrected samples to the DAC. A calibration engine fits the filters from a
capture of the DAC input and a capture of the observation receiver's loopback, and writes
the result into tap banks. A loader copies one tap set from the banks into the eight lanes,
and the lanes switch to it on a frame strobe.

The design runs at 1.0625 GHz (941.2 ps) in ASAP7 and has two levels: ``iqc_lane``, a
hardened partition placed eight times, and ``iqc_top``. Ports, registers and memory
windows are listed in the interface document (*IQC interface*). This document gives the
function, the number formats, the pipeline and the behaviour at resets. It describes
release 1.3. Release 1.2 reads revision 2 in ``ID`` and differs in three rules, each
marked where it is given: the clk_dsp side's gate after a reset (section "Resets"), the end
of a capture cut by ``rst_obs_n`` (section "Loopback capture") and the fields of a refused
start (*IQC interface*, section "Registers"). Release 1.1 also lacks the clipped-capture
flag (section "Clipped captures") and reads revision 1, and release 1.0 also lacks the
output clip flags (section "Output clip flags") and reads revision 0.

Release 2.1 is the 1.2 GHz speed grade of release 1.3, for a 9.6 GS/s DAC: ``clk_dsp`` and
``clk_obs`` run at 1.2 GHz (833.3 ps), and the function, the latency in clk_dsp cycles and
the behaviour at every port in every cycle are those of release 1.3, with ``ID`` revision
3. Times that this document gives in cycles of ``clk_dsp`` hold for the grade in its
cycles, so they are 11% shorter there; those set by ``pclk`` are unchanged.

Parameters
----------

``TAPS`` is a parameter of both levels. It is set to 6, the value in the accepted range
of 4 to 6 that brings a lane nearest its planned size (see the README for the counts).

============ ========= ===================================================================
name         value     meaning
============ ========= ===================================================================
``TAPS``     6         taps per lane, 4 to 6
``SETS``     26        tap sets, floor(1280 / (8 x TAPS)): 40, 32 or 26
``HIST``     3         window samples before the centre, floor(TAPS / 2)
``AHEAD``    2         window samples after the centre, TAPS - 1 - HIST
============ ========= ===================================================================

At ``TAPS`` = 6 the window of lane k is samples k-3 to k+2, at 5 it is k-2 to k+2, at 4 it
is k-2 to k+1.

Number formats
--------------

All values are two's complement. Rounding is always "add half an LSB of the result, then
shift right arithmetically" (round half up). Saturation clips to the most negative and
most positive codes of the result width.

=================== ======= ======== ===============================================
quantity            bits    format   notes
=================== ======= ======== ===============================================
sample I, Q         12      Q1.11    full scale is -1.0 to +1.0 - 2^-11
tap word fields     16      Q2.14    h_re, h_im, g_re, g_im
lane coefficient    10      Q2.8     a, b, c, d of the real 2x2 form
lane DC, I and Q    12      Q1.11    added in sample units
loopback gain       16      Q2.14    real and imaginary part
engine error e      16      Q2.14
engine sum term     21      Q4.17    rounded product, before the accumulator
engine accumulator  28      Q11.17   saturating
=================== ======= ======== ===============================================

Sample ``k`` of a 192-bit vector is bits ``24k+23`` to ``24k``, with I in the upper 12 bits
and Q in the lower 12 bits. A tap word is ``{h_re, h_im, g_re, g_im}`` with ``h_re`` in bits
63 to 48, for the filter ``y = h x + g conj(x)``.

Lane filter
-----------

Tap conversion. The loader turns each tap word into the real 2x2 form::

    a = h_re + g_re      b = g_im - h_im
    c = h_im + g_im      d = h_re - g_re

Each 17-bit sum (Q3.14) is rounded by 6 bits and saturated to 10 bits (Q2.8).

Filter. For lane k, window sample j (j = 0 is the oldest, sample k - HIST) and tap j::

    acc_I = sum_j ( a_j * xI_j + b_j * xQ_j )     (Q.19, 26 bits)
    acc_Q = sum_j ( c_j * xI_j + d_j * xQ_j )
    yI = sat12( (acc_I + (dc_I << 8) + 128) >>> 8 )
    yQ = sat12( (acc_Q + (dc_Q << 8) + 128) >>> 8 )

The sums are exact (the 26-bit accumulator cannot overflow for TAPS up to 6), so the order
of additions does not change the result.

Window distribution
-------------------

The sample stream is a sequence s[8t + k], sample k of vector t. A vector whose
``smp_valid`` is low is taken as eight zero samples. Lane k at vector t filters the window
s[8t + k - HIST] to s[8t + k + AHEAD], which reaches into vectors t - 1 and t + 1. Window
sample j is bits ``24j+23`` to ``24j`` of ``win_data``.

Pipeline and latency
--------------------

================ ========================================================== =======
level            register                                                   cycle
================ ========================================================== =======
top              input register (zero when ``smp_valid`` is low)            1
top              vector register, history register                          2
top              window register per lane                                   3
lane             input register                                             4
lane             products, kept as carry-save pairs                         5
lane             compressor tree, one carry-save pair per output            6
lane             carry-propagate add and DC offset                          7
lane             round and saturate, output register                        8
top              DAC output register                                        9
================ ========================================================== =======

A vector presented at the sample port with the rising edge n appears at ``dac_data``
after rising edge n + 8, so it is seen at the port for the cycle that starts with edge
n + 8 and the latency is 9 cycles. It does not depend on valid, taps or mode.

Output clip flags
-----------------

Release 1.1 flags each lane whose corrected output reaches full scale, since a clipped DAC
input spoils the next fit, which works from the captured DAC input, and shows that a tap
set over-corrects. An event of lane k is a sample whose I or Q is the most negative or the
most positive 12-bit code (0x800 or 0x7FF) at the moment it is loaded into the DAC output
register. The event is judged on the lane's output under that register's own load
condition, so samples that drain from the lanes while ``dac_data`` is held at zero, during
and after a ``rst_dsp_n``, are no events. Each event sets bit k of ``CLIP``, which firmware
clears by writing 1; an event in the cycle of the clear leaves the bit set. ``STATUS.clip``
is the OR of ``CLIP`` and can drive ``irq`` through ``IRQ_EN`` bit 6. The register map and
timing are in the *IQC interface*, section "Clip flags". Release 1.0 has none of this.

Tap sets and the swap
---------------------

Each lane holds an active and a shadow set: TAPS coefficient words of 40 bits
``{a, b, c, d}`` and one DC word of 24 bits ``{dc_I, dc_Q}``. ``tap_we`` writes
``tap_data`` into the shadow word ``tap_index`` (0 to TAPS-1 for taps, 7 for DC, which
uses bits 23 to 0). The swap copies the shadow set into the active set, and the shadow
set keeps its contents. When ``tap_swap`` is high in cycle n, the window presented on
``win_data`` in cycle n + 1 and every later window use the new coefficients, and the
DC half follows two cycles later, so that every output sample comes from exactly one set.
A write to the shadow set in the cycle of the swap is lost from the new active set.
A clk_dsp reset sets both sets of every lane to zero, so the output is zero until a set
is loaded and swapped in.

Tap banks
---------

Five single-port banks of 256 x 64 bits hold SETS x 8 x TAPS tap words. Word
w = (set x 8 + lane) x TAPS + tap lies in bank w mod 5 at row w div 5, so any five
consecutive words lie in different banks and the loader reads five words a cycle. At
``TAPS`` = 6 a lane's words take two reads, the first five words and then the sixth.
The DC words are not in the banks: they are the eight ``DC`` registers.

Three requesters share each bank, in this fixed order of priority: loader, engine, APB.
A request that loses waits, so a read that meets a write to the same word returns the
new word.

Tap loader
----------

A write of ``LOAD`` with bit 31 set starts a load of set ``LOAD.set``. For each lane 0 to
7 the loader reads the lane's TAPS words (in two cycles at TAPS = 6), converts them, and sends them on
the tap bus one word a cycle, tap 0 first, followed by the lane's DC word from its ``DC``
register. A load takes about 8 x (TAPS + 3) cycles. When the last lane is
written the load is complete and the swap is pending. The swap is sent to all lanes with
the first vector that carries ``smp_frame`` after that: the vector with the strobe is the
first output made from the new set (taps and DC). A frame strobe during a load does
nothing. A ``LOAD`` start while a load is running or a swap is pending is ignored and
sets ``STATUS.load_err``. A clk_dsp reset abandons a load and a pending swap.

DAC-input capture
-----------------

A write of ``CAPTURE`` with bit 31 set starts both captures. The DAC-input capture writes
128 consecutive DAC output vectors into row 0 to 127 of its three single-port 128 x 64
banks (bank b holds bits 64b+63 to 64b). Row 0 is the vector at ``dac_data`` in the
cycle that starts two rising edges after the edge that performs the register write.

Clipped captures
----------------

Release 1.2 marks a DAC-input capture that stored a full-scale code, since the engine
fits the inverse from the captured DAC input and a clipped row gives a wrong fit. In
release 1.1 firmware can only guess this from ``CLIP``, which may have been set before
the capture or by a sample that was never stored.

The flag ``clipped`` says that the current capture stored, in any of its rows 0 to 127,
a vector with a clip event: a vector whose I or Q of any lane is 0x800 or 0x7FF, judged as
for the output clip flags, at the DAC output register's load (the OR of the eight lanes'
events, which are loaded on the same edge as ``dac_data``). A vector counts only when it
is written as a row of the current capture: the vector of the cycle that loads row 0,
and each vector loaded while the capture writes, except the one after row 127, which is
never written. The flag is cleared by ``rst_dsp_n`` and in the cycle that loads row 0,
where an event on row 0 sets it again. On a restart, the capture still writes two
vectors into the old rows before row 0 is loaded; they never count, since the clear
comes after them.

Every stored row counts, although a fit reads only rows 2 to 125 (samples 16 to 1007,
section "Calibration engine"): a clip in rows 0, 1, 126 or 127 refuses a fit that none of
its terms would have used. The rule needs no row compare, which suits a change made with
spare cells alone (release 1.2 is a metal-only change of release 1.1), and a capture
whose edges reach full scale is unlikely to be clean in its middle.

The capture is invalid when the loopback capture is invalid (section "Loopback
capture") or ``clipped`` is set. ``CAPTURE`` bit 0 reads that OR and bit 2 reads
``clipped`` alone, and a fit start on an invalid capture is refused with
``STATUS.fit_err``. ``CLIP``, ``STATUS.clip`` and ``IRQ_EN`` bit 6 behave as in release
1.1. The register map and the outcomes of a start meeting a clip are in the *IQC
interface*, sections "Registers" and "Shared resources".

Loopback capture
----------------

``CAPTURE.start`` raises the capture enable toward clk_obs at the 15th clk_dsp edge after
the edge that starts DAC row 0's cycle. The loopback delay (``LB_DELAY``, 0 to 255 clk_obs
cycles) is held and loaded at least one clk_dsp cycle before the enable rises, and the
enable's synchronizer has one stage more than the delay's. When the clk_obs side sees the
enable rise it clears the row pointer and the invalid mark, holds the pointer at zero for
four cycles plus ``LB_DELAY`` cycles, and then writes the loopback input register
(``lb_data``) into one row every consecutive cycle, rows 0 to 127. Loop row 0 is therefore
the ``lb_data`` sampled at the (``LB_DELAY`` + 8)th rising clk_obs edge after the enable
rises (three synchronizer stages, the start and ``LB_DELAY`` + 4 hold cycles), or one edge
later when the synchronizer's first stage misses the enable. A write cycle whose
``lb_valid`` is low sets the invalid mark, which holds until the next start. The row
pointer counts rows written (0 to 128), Gray-coded, and advances past a row two clk_obs
cycles after that row's mark could be set, so the mark reaches clk_dsp before the pointer
that covers the row.

The clk_dsp side reads a bank row only below the synchronized pointer. After a start it
first waits for the synchronized pointer to read zero, and trusts no other value before
that. The capture is complete when the pointer reads 128 and the DAC-input capture is
done. It is invalid if the mark is set when the pointer reads 128, or if ``rst_obs_n`` was
asserted between the start and the completion. A new start during a capture restarts
both captures. Only a start clears the pointer, never ``rst_obs_n``.

A capture ends when both captures have stopped, complete or not, and its end sets
``STATUS.capture_done``. A capture that ``rst_obs_n`` cuts, or that starts while it is
asserted, therefore ends when the DAC-input capture is done, reads invalid and not
complete, and a fit start after it is refused with ``fit_err``. In release 1.2 and earlier
only a complete capture sets ``capture_done``.

Calibration engine
------------------

A write of ``FIT`` with bit 31 set starts a fit of set ``FIT.set`` with step
``FIT.mu_shift`` (0 to 15). The engine takes ``FIT.set``, ``FIT.mu_shift`` and ``LB_GAIN``
when it accepts the start, and a write of them during the fit leaves the running fit
unchanged. The engine refuses to start, and sets ``STATUS.fit_err``, while a capture runs
or when the last capture is incomplete or invalid (from release 1.2 on, also when it is
clipped, section "Clipped captures").

Let d[n] be DAC-input capture sample n (row n div 8, sample n mod 8) and u[n] the
loopback sample n, for n = 0 to 1023.

Lag search. For every lag L from -12 to +12 the engine forms
C(L) = sum over n = 16 to 139 of round21(d[n] x conj(u[n + L])), with d taken as a
16-bit value d << 4, and the metric ``|Re C| + |Im C|``. The lag is the L with the largest
metric, the lowest L on a tie. It is reported in ``LAG``.

Gain scaling. Every loopback sample used by the fit is v[n] = sat12(round((G x u[n + L])
>> 14)), with G the complex ``LB_GAIN``, so that a loopback gain of G^-1 is taken out and
the fit holds the transmit gain and phase at 1.

Fit. For lane k and vector t = 2 to 125, the engine forms n = 8t + k and the window
v[n - HIST + j], j = 0 to TAPS-1. For each of the 2 x TAPS coefficients (h_0, g_0, h_1,
g_1 and so on), in that order, it accumulates over the 124 vectors::

    y    = sum_j round21(h_j x v_j) + round21(g_j x conj(v_j))     (Q.17)
    e    = sat16( ((d[n] << 6) - y + 4) >>> 3 )                       (Q2.14)
    grad = sum_t round21(e x conj(v_c))  for h_c,  round21(e x v_c)  for g_c

where round21 of a complex product rounds each real part (Q.25, at most 30 bits) by 8
bits to 21 bits and the sums saturate at 28 bits. The new coefficient is
sat16(coef + ((grad + 2^(2 + mu)) >>> (3 + mu))). 124 terms of at most 2^20 stay below
2^27, so the accumulator cannot wrap.

The engine reads a lane's TAPS words when it starts the lane, after the lag search or
the previous lane's write-back. Every error of the lane uses those words, and the lane's
words are written back to the set together after its last coefficient.

Each fit scales the error by about 1 - 124 E|v|^2 2^-mu_shift, so firmware must choose
``mu_shift`` of at least log2(124 E|v|^2), with E|v|^2 the mean power of the scaled
loopback in full-scale units. Below that the fit oscillates or diverges.

One complex multiply-accumulate datapath (four 16 x 12 multiplies, two stages) serves the
correlation, the error and the gradient. Its accumulator is a 28-bit add with clear,
closed in one cycle.

APB and the bridge
------------------

The APB3 slave runs on pclk. Every access takes at least four pclk cycles: the pclk side
holds the address, write data and direction, raises its request one cycle later, and
waits for the acknowledge from clk_dsp, where the registers and memory windows live.
Both directions cross through two-flop synchronizers, and the request and acknowledge
each have three. Undefined addresses, writes to read-only registers or windows, and
accesses refused at a reset end with ``pslverr``, and then a write changes nothing and a
read returns zero.

The tap window takes 64-bit words as two halves. A write of the low half goes to a
holding register, and a write of the high half writes the whole word. There is one
holding register for all words, and no reset clears it. A read of either half reads the
bank.

Resets
------

Each reset port is asserted asynchronously and released through a synchronizer in its
own domain, followed by two more flops, so that the logic sees both edges in step with
its clock. The functional flops reset synchronously.

``rst_dsp_n`` alone. The clk_dsp logic and the lanes reset: tap sets to zero, loads,
captures and fits abandoned, registers to their reset values. The sample input is not
accepted (taken as zero vectors) and ``dac_data`` is zero during the reset and for six
cycles after it, while the lanes' pipelines drain. ``CLIP`` is cleared, and the samples
that drain in those cycles set none of its bits. The tap banks and capture banks
keep their contents, and the DAC capture window reads its rows. The loop capture window
reads zero until the next capture, since the clk_dsp side no longer trusts the row
pointer, and a fit is refused until a new capture has completed. A pclk flag, asserted
asynchronously and then passed through two pclk flops, tells the APB side of the reset.
The APB side therefore sees the reset at every rising pclk edge from the third after
``rst_dsp_n`` falls to the fourth after it rises, both included, and in that time:

- an access is refused when the reset is seen at the rising edge that ends the
  access's third cycle, or at any later edge before the access completes, and it then
  ends with ``pslverr`` in the next cycle, so no access lasts fewer than four cycles;
- such an access does nothing more; a write that clk_dsp had performed before its reset
  stays performed, so a write ended this way is done completely or not at all;
- an access that completes before the third edge completes normally.

When the reset is no longer seen, the pclk side runs the flush handshake below, and an
access that has not been refused waits for it and is then performed. After its own reset
the clk_dsp side takes no request until that handshake has ended, since a short reset can
end before the APB side sees it and the request that the APB side raises meanwhile is
then refused. An access refused this way is therefore never performed after the reset
(in release 1.2 and earlier such a write or start could be). An access whose
``psel`` rises in the cycle opened by the second or a later pclk edge after the release
is therefore performed. Firmware that needs the first access after a clk_dsp
reset to succeed must start it on or after the second pclk edge after releasing
``rst_dsp_n``.

``rst_obs_n`` alone. The clk_obs side stops writing and ignores ``lb_data``; a running
loopback capture is marked invalid through its own flag into clk_dsp. The row pointer
keeps its value. A running capture then ends as section "Loopback capture" says. Nothing
else changes.

``presetn`` alone. The pclk side resets. Through its synchronizer and the two flops after
it, the pclk side sees ``presetn`` at every rising pclk edge from the third after it falls
to the fourth after it rises, and ``pready``, ``pslverr`` and ``irq`` are low from the
third edge after the fall. A clk_dsp access already accepted is completed or abandoned
there. After the reset, the pclk side holds a flush request into clk_dsp until clk_dsp
answers that it is idle, with no access in progress and no acknowledge raised. Only then
does the pclk side accept a new access, so an old acknowledge never completes a new
access.

``presetn`` and ``rst_dsp_n`` together. While the pclk side sees ``presetn`` it neither
accepts nor refuses an access. An access still in progress when ``presetn`` is no longer
seen is refused if the APB side sees the clk_dsp reset at the second or a later pclk edge
after that, and otherwise waits for the flush handshake and is performed. An access
whose ``psel`` rises in the cycle opened by the second or a later pclk edge after the
later of the two releases is performed.

Test
----

Full scan with ASAP7 scan flops. In scan shift mode ``test_mode`` is 1, every domain runs
on ``scan_clk`` through a clock mux, ``scan_en`` selects the scan path, and clock gates
pass the clock while ``scan_en`` is high. Each lane has two chains, wired to top ports
``scan_in[2k+c]`` and ``scan_out[2k+c]``; the top's own chains use the remaining ports.
Each ``scan_out`` is gated by a register that samples ``scan_en``, so it is zero from
the first clock edge after ``scan_en`` falls, and a chain's first bit appears one edge
after ``scan_en`` rises.
