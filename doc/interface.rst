IQC interface
=============

This document lists what is seen at the ports of ``iqc_top`` and ``iqc_lane`` and in the
APB register space. Function, number formats and reset behaviour are in the
*IQC specification*.

Top ports
---------

=================== ======= ======= ========= =========================================
port                width   dir     clock     function
=================== ======= ======= ========= =========================================
``clk_dsp``         1       in                main clock, 1.0625 GHz (1.2 GHz in the
                                              grade, 2.1)
``clk_obs``         1       in                observation clock, as clk_dsp, asynchronous
``pclk``            1       in                APB clock, 100 MHz, asynchronous
``scan_clk``        1       in                shift clock, 100 MHz, used when test_mode is 1
``rst_dsp_n``       1       in      async     clk_dsp reset, active low
``rst_obs_n``       1       in      async     clk_obs reset, active low
``presetn``         1       in      async     pclk reset, active low
``smp_data``        192     in      clk_dsp   eight samples, sample 0 in bits 23 to 0
``smp_valid``       1       in      clk_dsp   vector valid; an invalid vector is taken as zero
``smp_frame``       1       in      clk_dsp   frame strobe, one cycle, sampled with the data
                                              whether or not ``smp_valid`` is high
``dac_data``        192     out     clk_dsp   eight corrected samples
``lb_data``         192     in      clk_obs   loopback vector
``lb_valid``        1       in      clk_obs   loopback valid
``psel``            1       in      pclk      APB3
``penable``         1       in      pclk      APB3
``pwrite``          1       in      pclk      APB3
``paddr``           16      in      pclk      byte address; bits 1 and 0 are ignored
``pwdata``          32      in      pclk      APB3
``prdata``          32      out     pclk      APB3, zero outside a read's last cycle
``pready``          1       out     pclk      APB3
``pslverr``         1       out     pclk      APB3
``irq``             1       out     pclk      level, high while any enabled status bit is set;
                                              follows a change of ``STATUS``, ``CLIP`` or
                                              ``IRQ_EN`` at the third or fourth pclk edge after
                                              the next clk_dsp edge
``test_mode``       1       in      static    0 in function, 1 in scan shift
``scan_en``         1       in      scan_clk  shift enable
``scan_in``         24      in      scan_clk  chain inputs; 2k and 2k+1 feed lane k
``scan_out``        24      out     scan_clk  chain outputs, zero from the first edge after scan_en falls
=================== ======= ======= ========= =========================================

Lane ports
----------

Every input goes straight to a flip-flop and every output comes straight from one.

=================== ============ ======= ==============================================
port                width        dir     function
=================== ============ ======= ==============================================
``clk_dsp``         1            in      clock
``rst_dsp_n``       1            in      synchronous reset, active low, registered like the
                                         other inputs; ``tap_we`` and ``tap_swap`` are lost in
                                         the first cycle with it high and taken from the
                                         second
``win_data``        24 x TAPS    in      window, sample j in bits 24j+23 to 24j
``out_data``        24           out     corrected sample, I in bits 23 to 12
``tap_data``        40           in      ``{a, b, c, d}``, or ``{16'b0, dc_I, dc_Q}``
``tap_index``       3            in      0 to TAPS-1 for taps, 7 for DC
``tap_we``          1            in      write ``tap_data`` into the shadow word
``tap_swap``        1            in      copy the shadow set into the active set
``scan_en``         1            in      shift enable
``scan_in``         2            in      chain inputs
``scan_out``        2            out     chain outputs
=================== ============ ======= ==============================================

Registers
---------

All registers are 32 bits wide and live in clk_dsp. Bits not listed read as zero and
ignore writes. At ``rst_dsp_n``, ``LB_GAIN`` takes the reset value in its row and every
other field except those of ``ID`` resets to zero.

======== ============ ===== ==========================================================
address  name         type  fields
======== ============ ===== ==========================================================
0x0000   ``ID``       RO    19 to 16: revision; 15 to 8: SETS; 7 to 0: TAPS
0x0004   ``LOAD``     RW    31: start (write 1); 30: busy (read); 29: swap pending (read);
                            4 to 0: set
0x0008   ``CAPTURE``  RW    31: start (write 1); 30: busy (read); 2: clipped (read);
                            1: complete (read); 0: invalid (read)
0x000C   ``LB_DELAY`` RW    7 to 0: loopback start delay in clk_obs cycles
0x0010   ``FIT``      RW    31: start (write 1); 30: busy (read); 20 to 16: set;
                            3 to 0: mu_shift
0x0014   ``LB_GAIN``  RW    31 to 16: real part; 15 to 0: imaginary part; reset 0x4000_0000
0x0018   ``LAG``      RO    5 to 0: lag of the last fit, -12 to +12, two's complement
0x001C   ``STATUS``   W1C   0: load done (set at the swap); 1: capture done; 2: fit done;
                            3: load_err; 4: capture_err; 5: fit_err; 6: clip (read only)
0x0020   ``IRQ_EN``   RW    same bits as STATUS
0x0024   ``CLIP``     W1C   7 to 0: lane k reached full scale
0x0040   ``DC0``      RW    23 to 12: dc_I; 11 to 0: dc_Q; one register per lane at
 to 0x5C ``DC7``            0x40 + 4k
======== ============ ===== ==========================================================

``ID`` reads 0x0003_1A06 at TAPS = 6. The revision is 3 in release 1.3, 2 in release 1.2,
1 in release 1.1 and 0 in release 1.0. Release 1.1 has no ``CAPTURE.clipped`` (bit 2 reads zero) and its
bit 0 reads the loopback capture's invalid mark alone. Release 1.0 also has no ``CLIP``
register and no ``STATUS.clip`` or ``IRQ_EN`` bit 6 (they read zero there and ``CLIP`` is
refused with ``pslverr``).

``CAPTURE.invalid`` (bit 0) is set when the loopback capture is invalid or
``CAPTURE.clipped`` is set. ``CAPTURE.clipped`` (bit 2) is set when the capture stored a
vector with a full-scale code of any lane in any of its rows 0 to 127 (specification,
section "Clipped captures"); it is read only, clears with ``rst_dsp_n`` and in the cycle
that loads the next capture's row 0, and may read set while the capture is still busy.
Only the vector at ``dac_data`` in the cycle two edges after the start's write (row 0)
and the 127 after it count.
A ``LOAD`` or ``FIT`` start with a set of SETS or more sets the unit's error bit in
``STATUS`` and does nothing else. A start bit written while the unit is busy sets the
unit's error bit in ``STATUS`` and is
otherwise ignored, except ``CAPTURE.start``, which restarts a running capture. A capture
start while a fit runs is refused with ``capture_err``. A refused start writes none of its
register's fields, whatever the reason for the refusal (in release 1.2 and earlier a
refused ``LOAD`` or ``FIT`` start still writes the set and step).

Clip flags
----------

``CLIP`` bit k is set when a sample of lane k whose I or Q is the most negative or the
most positive 12-bit code (0x800 or 0x7FF) is loaded into the DAC output register. The
bit reads set from the clk_dsp cycle after the sample appears on ``dac_data``. Writing 1
to a bit clears it and writing 0 leaves it. ``STATUS.clip`` is the OR of the eight bits;
it ignores writes, so clearing ``CLIP`` is the only way to acknowledge a clip, and a clip
between two writes of an interrupt handler is never lost. ``IRQ_EN`` bit 6 lets it drive
``irq``.

Samples that the lanes still deliver while ``dac_data`` is held at zero, during a
``rst_dsp_n`` and for six cycles after it, set no bit. ``rst_dsp_n`` clears ``CLIP``.

Memory windows
--------------

============= ============ ===== ====================================================
addresses     window       type  layout
============= ============ ===== ====================================================
0x4000-0x67FF tap words    RW    word w at 0x4000 + 8w: bits 31 to 0 at +0, 63 to 32 at +4
0x8000-0x8BFF DAC capture  RO    row r, bank b at 0x8000 + 24r + 8b, halves as above
0xA000-0xABFF loop capture RO    row r, bank b at 0xA000 + 24r + 8b, halves as above
============= ============ ===== ====================================================

Shared resources
----------------

================================= ==========================================================
meeting                           outcome
================================= ==========================================================
tap bank: loader, engine, APB     fixed priority loader, engine, APB; the loser waits a cycle
APB and engine on one tap word    order free: each access is whole, so a read returns the
                                  old or the new word, never a mix; a lane's fit starts from
                                  its words as they stand when the engine reaches the lane
loader and engine on one set      order free per word; the load copies old or new words
DAC capture bank: capture, engine capture first; an APB read waits until the capture ends,
and APB                           up to 128 cycles
capture reads: engine and APB     engine first; during the lag search the engine reads every
                                  cycle, so an APB read of either capture waits up to about
                                  3,100 cycles; loop capture reads never wait for the writer,
                                  and a loop capture row reads zero until the running capture
                                  has written it and the row pointer has crossed to clk_dsp
``smp_frame`` during a load       ignored; the swap waits for the first strobe after the load
``CLIP`` clear and a clip of the  the bit stays set
same bit in one cycle
capture start during a capture    restarts both captures from row 0
capture start during a capture    restarts; ``CAPTURE.clipped`` clears in the cycle that
that has clipped                  loads row 0 (set again if row 0 clips), so it reads set
                                  until then and the restarted capture counts only its own
                                  rows
clip in a restart's first cycles  the two vectors that the old capture still writes after
                                  the start never set ``CAPTURE.clipped``; a clip on the new
                                  row 0 does
fit start on a clipped capture    refused, ``fit_err``; no tap changes
capture start during a fit        refused, ``capture_err``
fit start during a capture        refused, ``fit_err``
APB access during ``rst_dsp_n``   ends with ``pslverr`` while the APB side sees the reset (see
                                  the specification's Resets section); a write is done fully or
                                  not at all
first APB access after a reset    after ``presetn``: accepted, and it waits for the flush
                                  handshake; after ``rst_dsp_n``: refused with ``pslverr`` if
                                  ``psel`` rises before the second pclk edge after the
                                  release, accepted after that
================================= ==========================================================
