===========================
Spadebill-SPEC interface
===========================

This is what you see at the ports and registers of ``spadebill``. The behaviour behind them is in the Spadebill-SPEC specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - main clock, 90 MHz
   * - ``clk_cfg``
     - in
     - 1
     - 
     - north
     - register clock, 45 MHz, clk_core divided by 2 with rising edges aligned
   * - ``clk_rd``
     - in
     - 1
     - 
     - east
     - readout clock, 62.5 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - 
     - west
     - scan shift clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``rst_rd_n``
     - in
     - 1
     - async
     - east
     - readout reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - west
     - a sample is present
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - clk_core
     - west
     - sample, signed
   * - ``integ_strobe``
     - in
     - 1
     - clk_core
     - north
     - integration strobe, taken in every cycle in which it is 1
   * - ``axil_*``
     - 
     - 
     - clk_cfg
     - north
     - AXI4-Lite slave, 12-bit addresses, 32-bit data (table below)
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - north
     - interrupt, active high level
   * - ``rd_data``
     - out
     - 32
     - clk_rd
     - east
     - readout word
   * - ``rd_last``
     - out
     - 1
     - clk_rd
     - east
     - last word of a frame
   * - ``rd_abort``
     - out
     - 1
     - clk_rd
     - east
     - the word is an abort word; valid with ``rd_last``
   * - ``rd_valid``
     - out
     - 1
     - clk_rd
     - east
     - a word is presented
   * - ``rd_ready``
     - in
     - 1
     - clk_rd
     - east
     - the receiver takes the word
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - scan shift enable; 0 in normal operation
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects scan_clk for every register and holds resets released; 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - west
     - scan chain outputs

The AXI4-Lite ports are ``axil_awaddr[11:0]``, ``axil_awvalid``, ``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and ``axil_rready``. There is no protection input.

Sample port
-----------

A sample is taken at each rising edge of clk_core at which ``smp_valid`` is 1 and the core is out of reset. The port never pushes back. A gap in ``smp_valid`` delays the results and changes none of them. Samples while ``rst_core_n`` or its synchronized release is pending are dropped.

Readout stream
--------------

A word moves at each rising edge of clk_rd at which ``rd_valid`` and ``rd_ready`` are both 1. While ``rd_valid`` is 1 and ``rd_ready`` is 0, ``rd_data``, ``rd_last`` and ``rd_abort`` hold. All four outputs come straight from registers. ``rd_valid`` is 0 while clk_rd's domain is in reset.

A frame is a header word and 1,024 bin words (specification, Dump and frame). The last word has ``rd_last`` = 1. An aborted frame ends instead on an abort word, with ``rd_data`` = 0, ``rd_last`` = 1 and ``rd_abort`` = 1, and may have any length from 1 to 1,025 words. ``rd_abort`` is 0 on every other word.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and the two are independent.

* Write: ``axil_awready`` and ``axil_wready`` rise together for one cycle, in the cycle after the one in which ``axil_awvalid`` and ``axil_wvalid`` are both 1 and no write response is waiting. The address and data may arrive in either order and are held by the master until then. The register changes at the edge that ends the ready cycle. ``axil_bvalid`` rises in the next cycle and holds until ``axil_bready``.
* Read: ``axil_arready`` is 1 for one cycle, in the cycle after the one in which ``axil_arvalid`` is 1 and no read response is waiting. ``axil_rvalid`` and ``axil_rdata`` follow in the next cycle and hold until ``axil_rready``. The data are sampled at the edge that accepts the address.
* Address bits 1 and 0 are ignored. An address in the map gives ``OKAY`` (0). Any other address gives ``SLVERR`` (2), reads 0 and writes nothing.
* ``axil_wstrb`` selects the bytes that a write changes. For ``LOAD`` and ``IRQ_STATUS`` a bit acts only if its byte is enabled.
* Writes to read-only registers change nothing and give ``OKAY``.
* While ``rst_cfg_n`` or its release is pending, all three ready outputs are 0 and ``axil_bvalid`` and ``axil_rvalid`` are 0.

Registers
=========

All registers are 32 bits wide. Bits not listed read 0 and ignore writes. The reset column gives the value after ``rst_cfg_n`` for registers in clk_cfg (RW, W1C) and after ``rst_core_n`` for the counters and status of clk_core (RO).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5342_0001
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] SOURCE: 0 counts spectra, 1 follows ``integ_strobe``
   * - 0x008
     - ``SPECTRA``
     - RW
     - 16
     - [15:0] COUNT, spectra per integration under the count source. A write that leaves COUNT at 0 or 1 after its byte strobes stores 2.
   * - 0x00C
     - ``SCALE``
     - RW
     - 0x3FF
     - [9:0] shift bit of each butterfly stage; [3:0] coarse FFT stages 1 to 4, [9:4] fine FFT stages 1 to 6
   * - 0x010
     - ``OFFSET``
     - RW
     - 0
     - shadow of the offset O, signed, 16 fraction bits
   * - 0x014
     - ``SLOPE``
     - RW
     - 0
     - shadow of the slope S, signed, 31 fraction bits
   * - 0x018
     - ``OFFSET_RATE``
     - RW
     - 0
     - shadow of dO, added to O at every spectrum
   * - 0x01C
     - ``SLOPE_RATE``
     - RW
     - 0
     - shadow of dS, added to S at every spectrum
   * - 0x020
     - ``LOAD``
     - RW
     - 0
     - [0] write 1: REQUEST a load of the four shadows; read: PENDING
   * - 0x024
     - ``LOAD_SPECTRUM``
     - RO
     - 0
     - number of the spectrum that took the last load
   * - 0x028
     - ``SPECTRUM``
     - RO
     - 0
     - spectra that have reached the back end since the core reset
   * - 0x02C
     - ``SEQUENCE``
     - RO
     - 0
     - integrations taken since the core reset (boundaries taken)
   * - 0x030
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - boundaries skipped
   * - 0x034
     - ``DROP_COUNT``
     - RO
     - 0
     - updates dropped outside words 0 to 1,023
   * - 0x038
     - ``LOST_COUNT``
     - RO
     - 0
     - frames lost to a readout reset
   * - 0x03C
     - ``STATUS``
     - RO
     - 0
     - [0] buffer in use for accumulation, [1] a dump runs, [2] the core is in reset, [3] the readout is in reset
   * - 0x040
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] FRAME, a dump finished; [1] OVERRUN; [2] LOST; [3] LOAD, a load was taken
   * - 0x044
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enable of each ``IRQ_STATUS`` bit

The counters are 32 bits and wrap. ``irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1. It is registered with the two, from their next values, so it changes at the clk_cfg edge at which an event, a clear or a write to ``IRQ_ENABLE`` changes them. ``STATUS[2]`` reads 1 while clk_core's domain is in reset, and the RO registers of clk_core then read their reset values.

When requests meet
==================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - An AXI read and an AXI write of one register accepted at the same edge
     - The read returns the value before the write.
   * - A write of 1 to a W1C bit of ``IRQ_STATUS`` at the edge at which the core raises that event
     - The bit stays 1, so the event is not lost.
   * - Two loads requested before the first is taken
     - Both writes set the same request, which is taken once.
   * - A load request against a spectrum boundary
     - Taken at that boundary or the next, exactly once; ``LOAD_SPECTRUM`` says which.
   * - A shadow register written while a load is pending
     - The value held at the boundary is copied; the order is free.
   * - A write to ``SCALE`` while samples flow
     - Spectra whose first sample is taken after the write use the new value. The spectra in flight at the write, up to three, are not defined (specification, Fine FFT).
   * - A change of ``CONTROL.SOURCE`` or ``SPECTRA`` during an integration
     - ``SPECTRA`` is taken at the next candidate boundary. A changed source makes the next spectrum boundary a candidate and is taken there.
   * - Two updates to one accumulator word in consecutive cycles, or one cycle apart
     - Both are applied; the later one sees the earlier sum through the forwarding logic.
   * - An accumulate update and a dump on one buffer
     - Cannot meet: the dump starts after the last accumulate write has been committed, and the buffer takes no updates until the dump has finished.
   * - The strobe in the cycle that takes the first sample of a frame
     - The spectrum of that frame starts the new integration.
   * - The strobe in the same cycle as the count source's candidate
     - One candidate only; under the strobe source the count is not used, under the count source the strobe is not used.
   * - A candidate boundary while the previous dump runs
     - The boundary is skipped and counted as an overrun.
   * - ``rst_core_n`` during traffic or a dump
     - The data path restarts, the dump is abandoned, and an open frame is closed on the stream by an abort word after the word presented has been taken. AXI goes on.
   * - ``rst_cfg_n`` during traffic or a dump
     - AXI stops, registers return to defaults, the core carries on with its running values.
   * - ``rst_rd_n`` during traffic or a dump
     - The outstanding frame is lost and counted, the dump zeroes its buffer without sending, and the stream starts again with an abort word.
   * - An access in the first cycle after a reset ends
     - Accepted as usual: a sample after ``rst_core_n`` is sample 0, an AXI request after ``rst_cfg_n`` is accepted, and ``rd_ready`` after ``rst_rd_n`` takes the abort word once it is presented.
