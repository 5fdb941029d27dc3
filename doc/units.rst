Palette-PKT units
=================

The block is one flat level, ``palette_pkt``, built from the units below. Each
unit is one module in its own file under ``rtl/``. Macros, clock gates and
synchronizers are reached only through their wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``palette_pkt``
     - top: reset synchronizers, unit instances, scan ports
   * - ``pkt_rx``
     - input register, header decode, slot tables, CRC-32 check, acknowledge
       extraction
   * - ``pkt_reasm``
     - write steering into the four buffer pairs, descriptor queues
   * - ``pkt_egress``
     - buffer reads, output queues and the four downstream masters
   * - ``pkt_up``
     - upstream ingress, fragmenting, schedule, CRC append, ``pcs_tx``
   * - ``pkt_replay``
     - replay window, ACK compare, NAK and timeout retransmission, receive
       sequence tracking
   * - ``pkt_ring``
     - ring framing on ``clk_ring`` and the ring end of the register handshake
   * - ``pkt_regs``
     - register file, slot-table access, counters, core end of the handshake
   * - ``pkt_sram_2p``, ``pkt_sram_1p``
     - macro wrappers
   * - ``pkt_clock_gate``
     - ``sg13g2_slgcp_1`` wrapper, test enable on ``scan_en``
   * - ``pkt_sync``
     - two-stage synchronizer
   * - ``pkt_reset_sync``
     - reset synchronizer, asserted asynchronously, bypassed in ``test_mode``

Connections between units
-------------------------

All signals are on ``clk_core`` unless stated. A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``slot_wr_en``, ``slot_wr_index[5:0]``, ``slot_wr_data[3:0]``
     - ``pkt_regs``
     - ``pkt_rx``
     - shadow-bank write
   * - ``swap_req``
     - ``pkt_regs``
     - ``pkt_rx``
     - pulse, one cycle after the register write: swap at the first
       superframe start after the write
   * - ``swap_pending``, ``active_bank``
     - ``pkt_rx``
     - ``pkt_regs``
     - status
   * - ``slot_rd_index[5:0]``
     - ``pkt_regs``
     - ``pkt_rx``
     - table read index
   * - ``slot_rd_shadow[3:0]``, ``slot_rd_active[3:0]``
     - ``pkt_rx``
     - ``pkt_regs``
     - entries at ``slot_rd_index``, combinational
   * - ``ack_event``, ``ack_is_nak``, ``ack_seq[7:0]``
     - ``pkt_rx``
     - ``pkt_replay``
     - pulse: a container with a good CRC carried an acknowledge field
   * - ``rx_link_request``, ``rx_link_answer``, ``rx_link_seq[7:0]``
     - ``pkt_rx``
     - ``pkt_replay``
     - pulse: a link container with a good CRC carried a request or an
       answer, with the far end's numbers
   * - ``link_request``, ``link_answer``, ``link_base[7:0]``,
       ``link_expect[7:0]``
     - ``pkt_replay``
     - ``pkt_up``
     - an owed request or answer, and the numbers for an answer's header
   * - ``link_taken``
     - ``pkt_up``
     - ``pkt_replay``
     - pulse: a link header was first offered on ``pcs_tx``
   * - ``ctl_rx_done``, ``ctl_rx_seq[7:0]``, ``ctl_rx_first``,
       ``ctl_rx_good``
     - ``pkt_reasm``
     - ``pkt_replay``
     - pulse: a control container was checked; good means CRC passed and it
       was not dropped for a full buffer
   * - ``ctl_rx_accept``
     - ``pkt_replay``
     - ``pkt_reasm``
     - combinational answer to ``ctl_rx_done``: commit the container to the
       control buffer (in sequence, and not discarded after a core reset)
   * - ``ctl_delivered``
     - ``pkt_egress``
     - ``pkt_replay``
     - pulse, the cycle after the beat that ends a control container was
       taken on ``ctl_dn``
   * - ``seq_load``, ``seq_init_next[7:0]``, ``seq_init_expect[7:0]``
     - ``pkt_regs``
     - ``pkt_replay``
     - pulse: load both sequence numbers
   * - ``replay_timeout[15:0]``
     - ``pkt_regs``
     - ``pkt_replay``
     - timeout in cycles
   * - ``tx_known``, ``rx_known``, ``outstanding[6:0]``, ``next_seq[7:0]``,
       ``expect_seq[7:0]``
     - ``pkt_replay``
     - ``pkt_regs``
     - status
   * - ``up_schedule[31:0]``
     - ``pkt_regs``
     - ``pkt_up``
     - schedule
   * - ``count_event[14:0]``
     - every unit
     - ``pkt_regs``
     - pulse per counter, bit ``i`` for the counter at ``0x20 + i``; at most
       one event a counter a cycle
   * - ``reg_*``
     - ``pkt_ring``
     - ``pkt_regs``
     - register handshake across ``clk_ring`` and ``clk_core``

``count_event`` bits are driven as follows: 0 to 3 by ``pkt_rx``, 4 to 8 by
``pkt_reasm``, 9 to 12 and 13 by ``pkt_replay``, 14 by ``pkt_up``.

Every unit has ``clk``, ``rst_n`` (the synchronized core reset) and
``scan_en`` (test enable of its clock gates). ``pkt_replay`` and ``pkt_up``
share further signals of their own.
