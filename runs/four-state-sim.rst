Four-state simulation after reset
=================================

Verilator has two states, so the bench cannot show that a control output is unknown after
reset. ``scripts/four_state_sim.sh`` therefore simulates ``rpe_top`` in Icarus Verilog with the
SRAM models of ``models/`` and the two ASAP7 cells of the wrappers modelled in ``tb/cells/``
(the clock gate as a latch open while the clock is low, the lockup latch likewise). Every flop,
latch and SRAM word starts unknown, and so does ``rst_n`` for the first three cycles.

The bench ``tb/xcheck/rpe_xcheck_tb.sv`` holds ``rst_n`` low for the minimum of 8 cycles, waits
400 cycles from its rise (the initialization sweep and the first credits), then sends a short
burst and keeps going for 300 cycles after it has drained. The burst maps four pages, writes a
descriptor, sets the semaphore base, reads the descriptor back and sends one three-beat
unaligned message to each slice, each on its own page, so every slice misses and flushes a
residual. The write ports take AW and W with pseudo-random ready and answer in order.

From the sixth edge after ``rst_n`` falls, that is before reset ends and in every cycle after,
the falling edge is checked for X or Z on these outputs:

======================================================= ==========================================
output                                                  checked
======================================================= ==========================================
``rx_credit``                                           every cycle
``wr0_awvalid``, ``wr0_wvalid``, ``wr0_bready``         every cycle
``wr1_awvalid``, ``wr1_wvalid``, ``wr1_bready``         every cycle
``sem_valid``                                           every cycle
``wr*_awlen``, ``wr*_awsize``, ``wr*_awburst``,         every cycle
``wr*_wlast``
``scan_out``                                            every cycle
``wr*_awaddr``, ``wr*_awid``                            while ``awvalid`` is high
``wr*_wstrb``                                           while ``wvalid`` is high
``sem_address``, ``sem_increment``, ``sem_status``      while ``sem_valid`` is high
======================================================= ==========================================

``wr*_wdata`` is not checked, because bytes outside ``wstrb`` may come from unwritten SRAM words.
The run also fails when the burst does not complete (four completions and one read answer with
the descriptor as written), when an RTL assertion fires (Icarus prints ``ERROR``), and when
``iverilog`` is missing, older than version 13 or cannot compile the design.

Results
-------

=================================================== ==== ==========================================
input                                               exit result
=================================================== ==== ==========================================
committed RTL                                       0    ``XCHECK PASS``, 811 cycles judged
RTL with the partition changes in progress          0    ``XCHECK PASS``, 811 cycles judged
copy with ``tail_valid`` unreset                    1    X on five valids from cycle 16
copy with a syntax error in ``rpe_top_reset.sv``    1    compilation failed
``iverilog`` 12 first on the path (``/usr/bin``)    1    refused by version
no ``iverilog`` on the path                         1    ``iverilog not found``
=================================================== ==== ==========================================

The passing run::

    first credit 263 cycles after rst_n rose; 19 beats sent, 16 writes, 16 responses
    5 semaphores (4 completions, 1 read answers), 811 cycles judged
    XCHECK PASS
    PASS four-state

For the failing case we copied the RTL to ``build/verif/xbad/rtl/`` and removed the reset of
``tail_valid`` in ``rpe_top_output_buffer.sv``, then ran ``XCHECK_RTL=build/verif/xbad/rtl
scripts/four_state_sim.sh``. The semaphore buffer and the AW and W buffers of both write ports
are instances of that module, so all five valids went unknown once reset ended::

    ERROR cycle 16: wr0_awvalid is 000000000000000X
    ERROR cycle 16: wr0_wvalid is 000000000000000X
    ERROR cycle 16: wr1_awvalid is 000000000000000X
    ERROR cycle 16: wr1_wvalid is 000000000000000X
    ERROR cycle 16: sem_valid is 000000000000000X
    ...
    ERROR: the traffic burst did not complete
    XCHECK FAIL: 21426 errors
    FAIL four-state: unknown control output or failed assertion, see build/xcheck/sim.log

The Icarus 12 in ``/usr/bin`` rejects the labelled immediate assertions of the RTL with a page of
syntax errors, so the script names the version instead. Version 13.0 is the one used here. A run
takes about 3 s.

Not checked
-----------

* Only one reset, at power-up. A reset in mid-traffic and resets of other lengths are left to
  the two-state bench.
* ``scan_en`` is held low and the scan chains do not exist in the RTL.
* X pessimism and optimism of Icarus are not corrected. An ``if`` on an unknown condition takes
  the else branch, so an unknown that only steers an ``if`` can be missed here.
