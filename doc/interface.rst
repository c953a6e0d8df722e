Crossbeam-STAB interface
========================

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address. Every register is 32 bits
wide and word aligned. Reserved bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43425301
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [1] ``SPLICE_ZERO`` (reserved in the base revision)
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``BUSY``, [1] ``NO_ESTIMATE`` (last correction), [2] ``SPLICE``
       (last accepted frame), [3] ``HAVE_PREVIOUS``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - [0] ``CORRECTION``, [1] ``OVERRUN``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [0] ``CORRECTION``, [1] ``OVERRUN``
   * - 0x020
     - ``PERF_ORIGIN``
     - RW
     - [12:0] ``X``, [28:16] ``Y`` of the perforation band's first pixel
   * - 0x024
     - ``PERF_BOX``
     - RW
     - [6:0] ``WIDTH``, [14:8] ``HEIGHT`` of one box, 1 to 64
   * - 0x028
     - ``PIC_ORIGIN``
     - RW
     - as ``PERF_ORIGIN``, for the picture window
   * - 0x02C
     - ``PIC_BOX``
     - RW
     - as ``PERF_BOX``, for the picture window
   * - 0x030
     - ``PEAK_THRESHOLD``
     - RW
     - [23:0] least peak height that a surface needs to count
   * - 0x040 to 0x05C
     - ``SMOOTH_COEF0`` to ``SMOOTH_COEF7``
     - RW
     - smoother constants, in the formats of the smoother section
   * - 0x060
     - ``WARP_WIDTH``
     - RW
     - [12:0] output line width in pixels
   * - 0x070
     - ``CORR_LAST``
     - RO
     - [15:0] ``X``, [31:16] ``Y``, integer correction
   * - 0x074
     - ``FRAC_LAST``
     - RO
     - [5:0] ``X``, [13:8] ``Y``, fraction in 1/64 pixel
   * - 0x078
     - ``ESTIMATE_X``
     - RO
     - signed frame-to-frame shift in 1/64 pixel
   * - 0x07C
     - ``ESTIMATE_Y``
     - RO
     - as ``ESTIMATE_X``
   * - 0x080
     - ``LATENCY``
     - RO
     - cycles from the last analysis pixel to ``m_corr_tvalid``, last frame
   * - 0x084
     - ``FRAME_COUNT``
     - RO
     - [15:0] frames processed, [31:16] frames skipped
   * - 0x088
     - ``EXPONENT``
     - RO
     - [4:0] forward, [12:8] inverse block exponent of the last frame
   * - 0x08C
     - ``PEAK_HEIGHT``
     - RO
     - [15:0] perforation, [31:16] picture, raw peak values of the last frame
