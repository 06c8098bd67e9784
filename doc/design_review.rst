Design review
=============

The plan was reviewed twice by people who had no part in it, working from the
requirements and the plan alone, by reading and arithmetic. Each finding below has a
failing case, and each fix is in the plan and the specification. The last column names
the testbench run or the flow run that covers it; a run that does not exist yet is marked
"open".

First review
------------

==== ======== ===================================================== ========================================== ===========================
id   severity failing case                                          fix                                        covered by
==== ======== ===================================================== ========================================== ===========================
R1   high     The loopback start lands one clk_obs cycle later on   The loopback capture writes every           bench ``test=loopback``
              some captures, so a lane's window misses its true     consecutive cycle after its start, a gap
              samples and the fit drives the taps to zero. A        marks the capture invalid, and the engine
              one-cycle ``lb_valid`` gap does the same.             measures the lag (+/-12 samples) first.
R2   high     With a loopback gain of 0.5 at 40 degrees, indirect   The loopback is scaled by a complex gain    bench ``test=fit``;
              learning settles near h = 2 at -40 degrees, so the    set by firmware before the fit.             model self-test
              lanes double the level and clip.
R3   medium   Taps swap at the product stage and DC two stages      The DC half of the swap is delayed to the   bench ``test=swap``
              later, so two vectors after a swap mix two sets.      stage that adds it.
R4   medium   At ``TAPS`` = 6 tap 5 has no bank; at 4 set 32 aliases Word w lies in bank w mod 5, row w div 5;   bench ``test=wordmap``
              set 0 and bank 4 is idle.                             window width follows ``TAPS``.
R5   high     Acknowledge and a data bit cross with equal depth, so Held values load a source cycle before the   bench ``test=apb``
              a read can return a stale bit.                        qualifier, which has one more stage.
R6   high     A restart or ``rst_obs_n`` pulse clears the Gray      Only a start clears the pointer; the reader bench ``test=loopback``
              pointer in one step, and the reader can decode a      waits for the cleared pointer; the obs
              mix as a full capture.                                reset invalidates the capture via a flag.
R7   high     A correlated full-scale loopback sums past the 28-bit Sum terms are rounded to 21 bits and the    bench ``test=fit``;
              accumulator; the gradient changes sign.               accumulator saturates.                     model self-test
R8   medium   A short ``rst_dsp_n`` pulse missed by pclk lets the   A pclk flag, asserted asynchronously, ends  bench ``test=resets``
              core repeat an access, or return an error after a     an overlapping access with ``pslverr``;
              completed write.                                      each side waits for the other's line low.
R9   high     All SRAM clocks 120 ps early put about 600 macro      SRAM clock pins hang on the register tree;  open: first clock tree run
              inputs short of hold, most of the hold-buffer budget. offsets only for a measured path.
R10  high     Top skew, lane skew and H-tree mismatch summed past   One closing budget in the plan (Clocks and  open: flat timing script
              100 ps; lane insertion past 595 ps.                   modes).
R11  medium   The first floorplan was 2.37:1, not 2.5:1.            The outline is derived from the lane's      CI floorplan check
                                                                    abstract so that it stays 2.5:1; with the
                                                                    trial lane (58.9 x 48.5 um) it is
                                                                    403.0 x 161.2 um.
==== ======== ===================================================== ========================================== ===========================

Second review
-------------

==== ======== ===================================================== ========================================== ===========================
id   severity failing case                                          fix                                        covered by
==== ======== ===================================================== ========================================== ===========================
S1   high     After ``presetn`` alone, clk_dsp still works on read  After a pclk reset the pclk side holds a    bench ``test=resets``
              A (waiting for a capture). The master starts write B; flush request until clk_dsp answers that it
              the late acknowledge of A completes B, which was      is idle; only then is an access accepted.
              never performed.
S2   high     Reset flags asserted asynchronously reach running     Every reset and reset flag passes two more  structure of
              flops that take reset through D; some flops of a      flops in its destination domain, so         ``iqc_reset_sync``;
              bank write take reset and others do not.              assertion is synchronous too.               crossings check (open)
S3   medium   Port delays had no agreed reference edge; from the    Port delays count from the mean arrival at  integration notes;
              clock port the DAC output fails by far.               the port registers; the notes give that     sign-off ``clocks`` (open)
                                                                    arrival at SS and FF for the DAC and
                                                                    up-converter clocks.
S4   medium   The capture-invalid mark crossed without an order     The mark has its own synchronizer, holds    bench ``test=loopback``
              against the pointer; a gap in the last cycle could    until the next start, and the pointer
              resolve after the pointer reads 128.                  passes a row two cycles after its mark.
S5   medium   With ``LB_DELAY`` = 0 the cleared pointer can be      The pointer holds zero for four clk_obs     bench ``test=loopback``
              missed at most clock phases, and the reader waits     cycles after every start before the first
              for ever.                                             row; ``LB_DELAY`` counts on top of them.
==== ======== ===================================================== ========================================== ===========================
