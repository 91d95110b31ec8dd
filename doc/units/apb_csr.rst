APB slave and register file
---------------------------

The APB slave (``apb_slave``, on ``apb_clk``) carries each access into the core domain, where the
register file (``csr``, on ``core_clk``) performs it and answers. The two sides talk through a
four-phase handshake: the request level ``req`` with the held ``req_write``, ``req_addr`` and
``req_wdata``, and the acknowledge level ``ack`` with the held ``ack_rdata`` and ``ack_err``. Both
levels enter a two-stage synchronizer on the far side, and the held words are only read while
the synchronized level that qualifies them is high.

Handshake
~~~~~~~~~

An access goes through these steps (cycle counts for a plain register):

#. At the first ``apb_clk`` edge of the access phase, with ``req`` and the synchronized ``ack``
   both low, the slave loads the held address, data and direction and raises ``req``.
#. The core sees ``req`` after its synchronizer and, in state IDLE, copies the held words into
   local registers at one edge (state ACCESS follows).
#. In ACCESS the local copy is decoded. Register writes, pulses and error checks take effect at
   the end of this cycle. A write raises ``ack`` with its error flag at the same edge (state
   DONE). A read loads the read mux output into ``read_hold`` at that edge instead and goes to
   WAIT.
#. In WAIT a register read loads ``ack_rdata`` and ``ack_err`` from ``read_hold`` and raises
   ``ack`` one cycle after ACCESS. Coefficient reads stay in WAIT until their data arrives
   (below).
#. The slave sees ``ack``, raises ``apb_pready`` for one cycle with the response and drops ``req``.
#. The core drops ``ack`` when it sees ``req`` low (back to IDLE), and the slave takes the next
   access only after it has seen ``ack`` low.

The extra read cycle is there for timing. The read mux gathers registers from all over the
layout, and its output now ends in ``read_hold``, which can be placed next to the mux. The
response register is loaded from ``read_hold`` in the next cycle, so its input mux and the wire
to it are no longer on the path from the address copy. A read still returns the value of the
ACCESS cycle, and writes keep their latency. Write responses carry zero read data.

In the unit test (``tests/unit/apb_csr``, seed 1) ``ack`` rose at the fourth ``core_clk`` edge
that saw ``req`` high for every register write and at the fifth for every register read. On the
APB side writes had an access phase of 6 ``apb_clk`` cycles and reads 6 or 7. The bound from the
synchronizers is 6 or 7 for both. Back to back, an access is taken 3 to 4 cycles after the
previous ``apb_pready``.

Coefficient reads
~~~~~~~~~~~~~~~~~

``bsel_coef_addr`` is driven from the local address copy, so it holds the tap from the cycle
after the copy until the next access is taken. The register file samples ``bsel_coef_rdata``
``BSEL_READ_LATENCY`` cycles after the first cycle in which the address is held, so up to that
many register stages may sit behind the address in the band-select unit. The value in this
build is 2 (a localparam of ``csr``), and the band-select section states what that unit needs.

A PFB_COEF_DATA read pulses ``pfb_coef_re`` for one cycle with ``pfb_coef_addr`` valid, then
waits in WAIT for ``pfb_coef_rvalid`` and takes ``pfb_coef_rdata`` in that cycle. A write pulses
``pfb_coef_we`` with ``pfb_coef_addr`` and ``pfb_coef_wdata``. PFB_COEF_ADDR advances at the end
of the ``pfb_coef_we`` cycle or of the ``pfb_coef_rvalid`` cycle, so it is stable during both
strobes. The filter bank must answer every ``pfb_coef_re``, or the APB access waits for ever.

Unit ports
~~~~~~~~~~

Every pulse (``cap_start``, ``cap_cancel``, ``fault_clear``, ``counter_clear``, ``frame_clear``,
``slot_we``, ``inject_valid``, ``bsel_coef_we``, ``pfb_coef_we``, ``pfb_coef_re``) is a registered
one-cycle strobe in the cycle after ACCESS. ``cap_cancel`` follows COMMAND bit 4 and, like the
other COMMAND bits, pulses only for a write that completes with OKAY. The data that goes with it
(``slot_wdata``, ``inject_i``, ``inject_q``, ``bsel_coef_addr``, ``bsel_coef_wdata``,
``pfb_coef_wdata``) comes straight from the local copy of the access. It is valid during the strobe and changes whenever any later
access is taken, so units must use it only with its strobe.

Configuration outputs change at the end of the ACCESS cycle of their write. The packed buses
follow the usual element order: lane n of ``offset_manual``, ``gain_manual`` and
``skew_manual`` in bits [16n+15:16n], and context c of ``chan_sel`` in bits [9c+8:9c] with the
enable in bit 9c+8. ``est_step`` is {skew, gain, offset} shifts, 4 bits each.

Each configuration register is a ``csr_field``: a clock gate (``clk_gate``, test enable
``scan_en``) and flip-flops with asynchronous reset, loaded only when written. The local access
copy, ``read_hold`` and the held response have clock gates and no reset. The APB slave has no
``scan_en`` port, so its few enabled registers use plain enables.

Resets
~~~~~~

Each side resets its own handshake registers with its own domain reset and clears them when the
other side's reset, taken through a ``sync_2ff``, shows the other side in reset. On the APB side
``req`` falls, and accesses are refused with PSLVERR while the core is in reset. On the core side
the state returns to IDLE and ``ack`` falls. Two reset values are chosen for the restart: the
APB side's copy of ``ack`` resets to 1, so after its own reset the slave waits until it has seen
the real ``ack`` low, and the core side's copy of the APB reset resets to "in reset", so the
core takes no request until the APB side has been seen out of reset.

The held address and data and the core's local copy have no reset, so no reset edge can change
them while an edge of the other clock samples them. This answers the case of an APB reset that
falls just before a ``core_clk`` edge during a write:

- ``apb_rst_n`` passes the APB reset synchronizer, so it acts only at an ``apb_clk`` edge. It
  drops ``req`` and leaves the held words as they are.
- The core may still see the old ``req`` high for up to three ``core_clk`` edges (29.3 ns). If it
  copies the access in that time, it copies the complete access that the APB made, and the write
  takes effect once.
- The held words change only when the slave takes a new access. After the reset that needs the
  APB domain out of reset and then three more edges for the synchronized ``ack`` to show 0, at
  least 80 ns after the reset began, long after the core has seen ``req`` low.

The core reset is symmetrical. It clears ``ack`` at a ``core_clk`` edge, and the APB side clears
``req`` at most 110 ns after ``core_rst_n`` falls (two core stages, two APB stages and the state
register). The minimum core reset of 6 ``apb_clk`` cycles keeps the core in reset until then, so
after the reset the core never sees the old request and every register keeps its reset value.
A read cut off by a core reset can still complete normally with data taken before the reset,
because the held response has no reset.

Verification
~~~~~~~~~~~~

``make -C tests/unit/apb_csr`` runs the slave and the register file under Verilator with
``apb_clk`` at 20 ns and ``core_clk`` at 9.765625 ns, with models of the band-select read
pipeline and of the filter bank's coefficient port (1 to 5 cycles to ``pfb_coef_rvalid``). An
expected copy of every register is compared with the unit ports after every check, and every
pulse is counted. The resets are applied at their minimum lengths.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
     - Result (seed 1)
   * - reset values
     - read every register after reset
     - pass
   * - read and write
     - all ones, all zeros and random values in every RW register, read back and at the ports;
       each COMMAND bit 0 to 4 alone and all five together; SLOT and INJECT_SAMPLE data; all
       band-select taps; prototype coefficients across the address wrap
     - pass
   * - PSLVERR rules
     - every address of the first 2 KB not in the map and a sample above; a write to every
       RO register; each rule of the access rules table, with the allowed case next to it;
       COMMAND 0x11 with ``cap_ready`` at 0 (PSLVERR, neither ``cap_start`` nor ``cap_cancel``)
       and at 1 (each pulses once); COMMAND 0x10 with ``cap_active`` 1 and ``cap_ready`` 0
       (OKAY, ``cap_cancel`` pulses)
     - pass (8 checks)
   * - reads ignore PWDATA
     - every readable register read with all-ones and random PWDATA, the RW registers also
       with 0xFFF and 0x7, SLOT with 2250; CTRL, COMMAND, SLOT, CAPTURE and STATUS read with
       rule-breaking PWDATA while ``cap_active`` is 1 and ``cap_ready`` is 0, next to writes
       that the same rules refuse; refused reads (PFB_COEF_DATA while PFB_EN, unmapped
       addresses) with all-ones PWDATA
     - pass
   * - core in reset
     - write, read and COMMAND 0x1F while ``core_rst_n`` is low
     - pass
   * - APB reset sweep
     - writes to NCO_FCW, PFB_COEF_DATA, INJECT_SAMPLE and COMMAND with ``apb_rst_n`` falling in
       each of the 16 ``apb_clk`` cycles from the setup phase, then an access in the first cycle
       after the reset
     - pass: 56 took effect, 8 did not
   * - core reset sweep
     - the same accesses with ``core_rst_n`` falling in each of the 60 ``core_clk`` cycles from
       the setup phase, an access in the first cycle after the reset (served or refused), and
       then every register at its reset value
     - pass: of 180 accesses whose effect is a pulse, 159 took effect before the reset
   * - handshake latency
     - the ``core_clk`` edge, counted from the first that sees ``req`` high, at which ``ack``
       rises for every access of the run that is neither a coefficient read nor cut by a
       reset: 4 for a write, 5 for a read
     - pass: 1461 writes, 1629 reads

Each check was seen to fail once: ``tests/unit/apb_csr/mutants.py`` runs the test on a copy of
the RTL with one fault per check (a wrong reset value, a wrong read path, an extra decoded
address, a missing read-only flag, each rule removed or shifted by one, the SLOT rule applied to
reads, no refusal while the core is in reset, ``req`` without reset, ``req`` not cleared by the
core reset, a register read held in WAIT for one more cycle, ``cap_cancel`` taken from COMMAND
bit 3, ``cap_cancel`` pulsed for a refused write). All 17 were caught.
``verilator --lint-only -Wall`` is clean on ``apb_slave`` and ``csr``.
