R16: release 1.2's layouts timed at 1,111 ps
============================================

Release 1.3 adds a 900 MHz speed grade (1,111 ps) to the 830.08 MHz one
(1,205 ps), each level laid out once and signed off at both grades. This run
times release 1.2's routed layouts at both periods, to show which paths the
faster grade reaches and what each of them needs. The layouts were rebuilt
from c0e6613, whose design equals release 1.2 (22e3666), with
``make THREADS=8 amesbury_sem_eco-final``. No layout step was run for this
record. The commands below ran in a checkout of c0e6613 with the
constraints below and the scripts added, where the ECO'd top was still built as
``amesbury_sem_eco`` and the tables' target was ``checks-grade``. On main
the target is ``make checks-grade-tables``, with its tables in
``build/checks/grade_tables``.

Both columns use the same constraints: the functional and shift files of both
levels from the two-grade flow at daedc96, copied unchanged into
``constraints/``. They take the period from ``CLK_CORE_PERIOD`` and count
port delays from the mean clock arrival at the registers as a number, an
input's as the mean plus the window and an output's as the window less the
mean. The flow constraints stay release 1.2's, since the layout stages stamp
them.

The layouts
-----------

The three DEF files equal those of R13 and R14 byte for byte, so their cell
counts do too, and ``make checks-cells`` gives the placed cells and hold
buffers of R13's and R14's rows in the runs table.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF SHA-256
     - Components in the DEF
     - Placed cells, hold buffers
     - Final report, worst setup
     - Equal to
   * - Partition ``ctx_engine``
     - 6a37d7f2...c785c
     - 107,920
     - 38,196, 456
     - +38.54 ps
     - R13
   * - Released top ``amesbury_sem``
     - 5f81d68a...cd315
     - 526,567
     - 37,124, 412 (189,908 and 2,236 with the partitions)
     - +111.58 ps
     - R13
   * - ECO'd top ``amesbury_sem_eco``
     - 3cedd2c6...23267
     - 526,574
     - 37,117, 410 (189,901 and 2,234 with the partitions)
     - +48.73 ps
     - R14

R13 and R14 do not quote the final reports' worst setup (``6_finish.rpt``,
on the flow constraints), so those are compared only through the equal DEF
files. The figures that the records do quote come out the same here at
1,205 ps: the ECO'd top alone has +90.8 ps of setup and +7.0 ps of hold (R14:
+90.8 and +7.0 ps in the layout tool's sessions), and flat timing +47.8 and
+4.8 ps (R14: +48 and +5 ps in ``checks-flat``). The partition alone has
+45.3 ps, against +42.1 ps at sign-off, whose extraction is its own.

Commands
--------

::

    make -o build/ctx_engine/final.def -o build/amesbury_sem/final.def -o build/amesbury_sem_eco/final.def checks-cells
    make -o build/ctx_engine/final.def -o build/amesbury_sem/final.def -o build/amesbury_sem_eco/final.def checks-cells CHECKS_TOP=amesbury_sem
    make -o build/ctx_engine/final.def -o build/amesbury_sem/final.def -o build/amesbury_sem_eco/final.def checks-grade

The ``-o`` options keep make out of the layout chain. ``make checks-grade``
(log ``build/checks/grade.log``) wrote the routed netlists, extracted the
ECO'd top with OpenROAD as ``checks-flat`` does, and ran 25 timing sessions
one after another at 4 threads, in 4 min 24 s. Each session reads one level
at one corner: SS for setup, FF for hold, and TT for the clock tree. For each
period and mode it times the partition alone (its DEF and the hand-off SPEF
of the corner), the ECO'd top alone (its DEF, its extracted SPEF and the
partition's timing views, as at the top's sign-off) and the flat design
(``checks/timing/flat.tcl`` with both netlists and SPEF files). The classes
of paths are named once, in ``checks/timing/grade_classes.tsv``. The tables
below are ``build/checks/grade/tables.rst`` with a column of cause and fix
added, and the clock trees are ``build/checks/grade/clock.txt``. From the
log, at 1,205 and at 1,111 ps:

::

    grade: ctx func SS ctx_engine.func.sdc: clk_core 1205 ps, worst setup 45.3 ps, worst hold 24.9 ps
    grade: top func SS amesbury_sem.func.sdc: clk_core 1205 ps, worst setup 90.8 ps, worst hold 23.1 ps
    flat: func slow: worst setup slack 0.048 ns, worst hold slack 0.023 ns
    grade: ctx func SS ctx_engine.func.sdc: clk_core 1111 ps, worst setup -46.2 ps, worst hold 24.9 ps
    grade: top func SS amesbury_sem.func.sdc: clk_core 1111 ps, worst setup -3.2 ps, worst hold 23.1 ps
    flat: func slow: worst setup slack -0.046 ns, worst hold slack 0.023 ns
    checks-grade: PASS, tables in build/checks/grade

A first set of sessions used the files of 26d5de6, which
added the mean to the output windows as well. There the slack of every output of
release 1.2's layouts fell by twice the SS mean (562 ps at the partition,
1,245 ps at the top), to -516 ps at the partition's ``scan_out[5]`` and
-1,061 ps at the top's ``capture_out_data[142]`` at 1,205 ps, and every
register path and input timed as it does here. The files were then copied again from daedc96.

Slack by level
--------------

Slack at SS (setup) and FF (hold) in the functional and shift modes, worst of
each level, with the number of failing endpoints. Hold is the same at both
periods to the last digit in every session, since no hold check depends on
the period.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Period (ps)
     - Setup WNS, SS (ps)
     - Setup TNS (ps)
     - Failing
     - Hold WNS, FF (ps)
     - Hold TNS (ps)
     - Failing
   * - Partition alone
     - func
     - 1,205
     - +45.3
     - 0
     - 0
     - +4.8
     - 0
     - 0
   * - Partition alone
     - func
     - 1,111
     - -46.2
     - -210.0
     - 20
     - +4.8
     - 0
     - 0
   * - Partition alone
     - shift
     - 1,205
     - +4756.3
     - 0
     - 0
     - +4.8
     - 0
     - 0
   * - Partition alone
     - shift
     - 1,111
     - +4756.3
     - 0
     - 0
     - +4.8
     - 0
     - 0
   * - Top alone
     - func
     - 1,205
     - +90.8
     - 0
     - 0
     - +7.0
     - 0
     - 0
   * - Top alone
     - func
     - 1,111
     - -3.2
     - -3.2
     - 1
     - +7.0
     - 0
     - 0
   * - Top alone
     - shift
     - 1,205
     - +922.5
     - 0
     - 0
     - +7.0
     - 0
     - 0
   * - Top alone
     - shift
     - 1,111
     - +828.5
     - 0
     - 0
     - +7.0
     - 0
     - 0
   * - Flat
     - func
     - 1,205
     - +47.8
     - 0
     - 0
     - +4.8
     - 0
     - 0
   * - Flat
     - func
     - 1,111
     - -46.2
     - -580.7
     - 25
     - +4.8
     - 0
     - 0
   * - Flat
     - shift
     - 1,205
     - +922.5
     - 0
     - 0
     - +4.8
     - 0
     - 0
   * - Flat
     - shift
     - 1,111
     - +828.5
     - 0
     - 0
     - +4.8
     - 0
     - 0

Partition alone
~~~~~~~~~~~~~~~

The worst path of each class at 1,205 ps, with its slack there and the worst
slack of the class at 1,111 ps. Cells are the standard cells between the
launching and the capturing register or port (repeaters are the buffers,
inverters and delay cells among them), wire is the sum of the routed lengths
of the path's nets in the DEF, skew is the capture clock's arrival less the
launch clock's with the common path's credit (for a port, against the mean
arrival that the constraints count from), and load is the largest capacitance
that a cell on the path drives.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 9 6 5 6 5 28

   * - Class
     - Worst path at 1,205
     - 1,205 ps
     - 1,111 ps
     - Cells (repeaters)
     - Wire (um)
     - Skew (ps)
     - Load (fF)
     - Needs
   * - Context loop: update to write-back
     - ``u_ctx_pipe.apply_kind_q[1]/QN`` to ``u_ctx_pipe.commit_store_q/D``
     - +330.2
     - +236.2
     - 12 (5)
     - 142
     - -19.9
     - 21.2
     - Nothing: 236 ps spare at 1,111 ps.
   * - Context loop: forwarding mux and context compare
     - ``u_ctx_pipe.read_forward_q/QN`` to ``u_ctx_pipe.apply_before_deadline_q/D``
     - +114.9
     - +20.9
     - 22 (3)
     - 177
     - -21.1
     - 32.4
     - RTL depth: the deadline subtraction and zero test sit behind the 128-bit forwarding mux. 21 ps is thin at 1,111 ps; comparing each source before the mux and selecting the result would take the mux off the path.
   * - SRAM read: context bank data out
     - ``u_ctx_pipe.u_bank0.u_macro/rd_out[1]`` to ``u_ctx_pipe.apply_before_deadline_q/D``
     - +106.1
     - +12.1
     - 20 (0)
     - 160
     - -49.1
     - 15.3
     - Clock and RTL depth: the banks are clocked 49 ps after the apply registers, and the same deadline compare follows the read data. Clocking the banks with the apply registers gives the margin back.
   * - SRAM input: context bank address, data, enables
     - ``u_ctx_pipe.sweep_done_q/QN`` to ``u_ctx_pipe.u_bank3.u_macro/addr_in[7]``
     - +373.3
     - +279.3
     - 7 (5)
     - 310
     - -15.3
     - 15.4
     - Nothing: 279 ps spare.
   * - Receive parser
     - ``u_cmd_decode.ticks_per_second_q[2]/QN`` to ``u_rx_parser.u_desc_fifo.product_low[17]/D``
     - +47.8
     - -46.2
     - 22 (5)
     - 33
     - +0.2
     - 10.9
     - RTL depth: the descriptor FIFO's renewal-time multiply ripples through 14 full-adder and majority cells. It needs 46 ps: split the product over two cycles or map it as a carry-save tree.
   * - Transmit builder
     - ``u_tx_builder.u_frame_header.request[318]/QN`` to ``u_tx_builder.u_frame_header.destination_sum[15]/D``
     - +76.7
     - -17.3
     - 20 (3)
     - 108
     - -28.2
     - 35.2
     - RTL depth: the frame header's destination checksum is one adder chain. It needs 17 ps: register the partial sum or add carry-save.
   * - Statistics counters
     - ``rst_n/QN`` to ``u_stat_counters.high_q[33]/D``
     - +289.5
     - +195.5
     - 10 (7)
     - 256
     - -57.2
     - 32.9
     - Nothing: the reset's fanout tree leaves 196 ps.
   * - Partition port: reset in
     - ``rst_core_n`` to ``rst_n/D``
     - +572.5
     - +478.5
     - 3 (3)
     - 14
     - -0.6
     - 1.7
     - Nothing.
   * - Partition port: receive stream in
     - ``rx_tdata[62]`` to ``u_rx_parser.u_input_queue.input_data[62]/D``
     - +155.0
     - +61.0
     - 3 (3)
     - 34
     - -26.8
     - 4.8
     - Nothing: three hold cells for the -40 ps window take 279 ps, and 61 ps remain.
   * - Partition port: receive ready out
     - ``u_rx_parser.u_input_queue.rx_tready/QN`` to ``rx_tready``
     - +273.6
     - +179.6
     - 2 (2)
     - 23
     - -14.0
     - 5.4
     - Nothing: 180 ps spare.
   * - Partition port: transmit stream out
     - ``u_tx_builder.u_output_buffer.tx_tdata[121]/QN`` to ``tx_tdata[121]``
     - +193.5
     - +99.5
     - 4 (4)
     - 72
     - -19.5
     - 7.1
     - Nothing: 100 ps spare.
   * - Partition port: transmit ready in
     - ``tx_tready`` to ``u_tx_builder.u_output_buffer.tx_tdata[7]/D``
     - +82.2
     - -11.8
     - 8 (5)
     - 46
     - -26.8
     - 9.0
     - Load and hold padding: a hold cell (95 ps) and an x1 inverter driving 9 fF (73 ps) sit on the ready's split to the output buffer. It needs 12 ps because the 680 ps budget stays fixed at 1,111 ps. Flat timing has 166 ps, so rescaling the budget to the period, as the top's windows are, clears it.
   * - Partition port: request out
     - ``u_req_mux.output_word_q[100]/QN`` to ``req_data[100]``
     - +237.3
     - +143.3
     - 2 (2)
     - 57
     - -24.2
     - 10.7
     - Nothing.
   * - Partition port: request ready in
     - ``req_ready`` to ``u_req_mux.output_word_q[100]/D``
     - +406.4
     - +312.4
     - 6 (3)
     - 127
     - -22.5
     - 32.6
     - Nothing.
   * - Partition port: response in
     - ``rsp_data[26]`` to ``u_rsp_demux.word_q[26]/D``
     - +565.9
     - +471.9
     - 3 (3)
     - 21
     - +0.9
     - 2.8
     - Nothing.
   * - Partition port: response ready out
     - ``u_rsp_demux.ready_q/QN`` to ``rsp_ready``
     - +403.4
     - +309.4
     - 2 (2)
     - 25
     - -31.9
     - 5.1
     - Nothing.
   * - Partition port: command in
     - ``cmd_data[19]`` to ``u_cmd_decode.word_q[19]/D``
     - +159.8
     - +65.8
     - 1 (1)
     - 68
     - -19.5
     - 8.1
     - Nothing: one hold cell takes 129 ps of the 780 ps budget.
   * - Partition port: command ready out
     - ``u_cmd_decode.ready_q/QN`` to ``cmd_ready``
     - +226.8
     - +132.8
     - 2 (2)
     - 24
     - -32.1
     - 5.2
     - Nothing.
   * - Partition port: scan in
     - ``scan_in[5]`` to ``u_rx_parser.u_header_fields.record_desc[51]/SI``
     - +63.2
     - +40.2
     - 2 (2)
     - 141
     - -25.7
     - 12.5
     - Nothing.
   * - Partition port: scan out
     - ``u_ctx_pipe.u_window.g_entry[3].entry_q[145]/QN`` to ``scan_out[5]``
     - +45.3
     - +22.3
     - 3 (3)
     - 114
     - -22.8
     - 14.6
     - Placement distance: 22 ps remain under the 76% scan window, over 114 um of wire from the chain's last flop. A last flop placed by its port gives margin.
   * - Other, worst endpoint of no class
     - ``u_ctx_pipe.apply_word_q[76]/QN`` to ``u_ctx_pipe.u_update_fifo.count_q[1]/D``
     - +181.3
     - +87.3
     - 17 (1)
     - 112
     - -23.0
     - 21.2
     - Nothing: the update FIFO's count, 87 ps spare.

The other failing paths at 1,111 ps are in the same units: the multiply's
``product_low[18]`` (-45.1 ps), the VLAN strip's ``frame_bytes[8]``,
``beat_length[11]`` and ``beat_length[10]`` from the input queue's count
(-16.4, -13.1 and -6.3 ps), and 13 more transmit ready inputs (-9.9 to
-0.3 ps), 20 endpoints in all.

Top alone
~~~~~~~~~

The partitions are their timing views here, so a partition pin's skew counts
the top's tree to the partition's clock pin only; the views carry the
partition's own insertion inside their arcs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 9 6 5 6 5 28

   * - Class
     - Worst path at 1,205
     - 1,205 ps
     - 1,111 ps
     - Cells (repeaters)
     - Wire (um)
     - Skew (ps)
     - Load (fF)
     - Needs
   * - Lookup: compare and way select
     - ``u_lookup.data_entries[49]/QN`` to ``u_lookup.result_data[23]/D``
     - +90.8
     - -3.2
     - 14 (6)
     - 361
     - -43.2
     - 11.4
     - Load: the ECO's x1 select gates (NAND2, OR4, OA332) drive 6.5 to 9.4 fF for 92 to 118 ps each. They could not be sized with the placement locked (R14). It needs 3 ps, which a layout of the patched RTL with normal sizing gives.
   * - SRAM read: lookup ways data out
     - ``u_lookup.u_way3.u_macro/rd_out[38]`` to ``u_lookup.move_first_free[11]/D``
     - +776.4
     - +682.4
     - 2 (1)
     - 24
     - -42.4
     - 2.8
     - Nothing.
   * - SRAM input: lookup ways address, data, enables
     - ``u_arbiter.ingress_sets[2]/QN`` to ``u_lookup.u_way1.u_macro/ce_in``
     - +285.2
     - +191.2
     - 13 (6)
     - 286
     - -84.4
     - 12.7
     - Nothing: 191 ps spare.
   * - SRAM read: timer wheel slots data out
     - ``u_wheel2.u_slots.u_macro/rd_out[7]`` to ``u_wheel2.modify_word[7]/D``
     - +750.8
     - +656.8
     - 2 (0)
     - 22
     - -47.0
     - 2.6
     - Nothing.
   * - SRAM input: timer wheel slots address, data, enables
     - ``u_wheel2.modify_word[17]/QN`` to ``u_wheel2.u_slots.u_macro/addr_in[0]``
     - +117.7
     - +23.7
     - 14 (6)
     - 102
     - -79.9
     - 12.0
     - Hold padding: two delay cells on the address, which meet the macro's hold at FF, take 217 ps at SS, and the slots are clocked 80 ps before the launching register. 24 ps is thin; smaller delay cells sized to the hold need give it margin.
   * - Request stations and arbiter
     - ``u_station3.head_op[1]/QN`` to ``u_arbiter.ingress_sets[26]/D``
     - +184.0
     - +90.0
     - 21 (11)
     - 576
     - -82.1
     - 18.3
     - Placement distance: 576 um with 11 repeaters from station 3 to the arbiter. 90 ps remain.
   * - Response routers and command router
     - ``u_lookup.result_valid[3]/QN`` to ``u_router3.rsp_data[14]/D``
     - +225.7
     - +131.7
     - 12 (6)
     - 340
     - -83.8
     - 18.8
     - Nothing: 132 ps spare over 340 um.
   * - Timer wheels
     - ``u_wheel3.queue_read_pointer[1]/QN`` to ``u_wheel3.delta_old[15]/D``
     - +123.2
     - +29.2
     - 23 (3)
     - 103
     - -8.8
     - 19.3
     - RTL depth: the wheel's deadline delta behind the queue pointer. 29 ps is thin; register the operand a cycle earlier.
   * - Capture hop: capture_in to stage 0
     - ``capture_in_data[457]`` to ``u_capture.u_stage0.data_out[457]/D``
     - +235.5
     - +192.5
     - 1 (1)
     - 76
     - -158.9
     - 10.2
     - Nothing: stage 0 is clocked early by design.
   * - Capture hop: stage 0 to stage 1
     - ``u_capture.u_stage0.data_out[242]/QN`` to ``u_capture.u_stage1.data_out[242]/D``
     - +621.0
     - +527.0
     - 5 (5)
     - 386
     - +73.1
     - 23.3
     - Nothing.
   * - Capture hop: stage 1 to stage 2
     - ``u_capture.u_stage1.side_out[58]/QN`` to ``u_capture.u_stage2.side_out[58]/D``
     - +451.9
     - +357.9
     - 5 (5)
     - 383
     - -87.7
     - 21.6
     - Nothing.
   * - Capture hop: stage 2 to capture_out
     - ``u_capture.u_stage2.data_out[142]/QN`` to ``capture_out_data[142]``
     - +183.5
     - +140.5
     - 2 (2)
     - 61
     - -59.3
     - 6.2
     - Nothing: 141 ps spare.
   * - APB crossing: clk_apb to clk_core
     - ``u_apb_regs.crossing_target[0]/QN`` to ``u_bridge.access_port[1]/D``
     - +922.5
     - +828.5
     - 2 (0)
     - 38
     - -
     - 5.9
     - Nothing: bounded at one clk_core period, which shrinks with the grade.
   * - APB crossing: clk_core to clk_apb
     - ``u_bridge.crossing_read_data[28]/QN`` to ``u_apb_regs.apb_prdata[28]/D``
     - +984.8
     - +890.8
     - 3 (1)
     - 15
     - -
     - 3.8
     - Nothing, as above.
   * - APB domain: clk_apb to clk_apb
     - ``rst_apb_n`` to ``u_apb_reset.stage1_reg/D``
     - +1103.0
     - +1009.0
     - 1 (1)
     - 129
     - -
     - 9.3
     - Nothing.
   * - Top port: raw resets in
     - ``rst_core_n`` to ``u_core_reset.stage1_reg/D``
     - +1047.0
     - +952.9
     - 2 (2)
     - 177
     - -
     - 8.6
     - Nothing.
   * - Top port: stream inputs
     - ``tx1_tready`` to ``u_ctx1/tx_tready``
     - +239.4
     - +182.4
     - 1 (1)
     - 8
     - -270.8
     - 1.3
     - Nothing.
   * - Top port: stream outputs
     - ``u_ctx2/tx_tdata[121]`` to ``tx2_tdata[121]``
     - +299.2
     - +242.2
     - 1 (1)
     - 8
     - +199.4
     - 5.6
     - Nothing.
   * - Top port: APB inputs
     - ``apb_paddr[14]`` to ``u_apb_regs.scratch[17]/D``
     - +4775.0
     - +4775.0
     - 12 (7)
     - 212
     - -469.2
     - 18.9
     - Nothing.
   * - Top port: APB outputs
     - ``u_apb_regs.apb_prdata[24]/QN`` to ``apb_prdata[24]``
     - +5113.0
     - +5113.0
     - 4 (4)
     - 132
     - +446.5
     - 12.1
     - Nothing.
   * - Top port: scan in
     - ``scan_in[40]`` to ``u_apb_regs.scratch[24]/SI``
     - +5809.0
     - +5809.0
     - 2 (2)
     - 140
     - -469.1
     - 6.5
     - Nothing.
   * - Top port: scan out
     - ``u_apb_regs.apb_prdata[20]/QN`` to ``scan_out[40]``
     - +5669.0
     - +5669.0
     - 4 (4)
     - 140
     - +446.6
     - 5.4
     - Nothing.
   * - Other, worst endpoint of no class
     - ``u_station3.head_address[8]/QN`` to ``u_bridge.crossing_read_data[26]/D``
     - +173.1
     - +79.1
     - 17 (9)
     - 423
     - -81.8
     - 23.7
     - Placement distance: a register read of station 3's head crosses 423 um with 9 repeaters. 79 ps remain.

Flat
~~~~

Flat timing gives the partition's internal paths the slack they have alone in
every placement, and the top's as at the top alone; its own figures are the
paths that cross the partition's edge.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 9 6 5 6 5 28

   * - Class
     - Worst path at 1,205
     - 1,205 ps
     - 1,111 ps
     - Cells (repeaters)
     - Wire (um)
     - Skew (ps)
     - Load (fF)
     - Needs
   * - Context loop: update to write-back
     - ``u_ctx2/u_ctx_pipe.apply_kind_q[1]/QN`` to ``u_ctx2/u_ctx_pipe.commit_store_q/D``
     - +330.2
     - +236.2
     - 12 (5)
     - 142
     - -19.9
     - 21.2
     - As at the level alone.
   * - Context loop: forwarding mux and context compare
     - ``u_ctx0/u_ctx_pipe.read_forward_q/QN`` to ``u_ctx0/u_ctx_pipe.apply_before_deadline_q/D``
     - +114.9
     - +20.9
     - 22 (3)
     - 177
     - -21.1
     - 32.4
     - As at the level alone.
   * - SRAM read: context bank data out
     - ``u_ctx2/u_ctx_pipe.u_bank0.u_macro/rd_out[1]`` to ``u_ctx2/u_ctx_pipe.apply_before_deadline_q/D``
     - +106.1
     - +12.1
     - 20 (0)
     - 160
     - -49.2
     - 15.3
     - As at the level alone.
   * - SRAM input: context bank address, data, enables
     - ``u_ctx0/u_ctx_pipe.sweep_done_q/QN`` to ``u_ctx0/u_ctx_pipe.u_bank3.u_macro/addr_in[7]``
     - +373.3
     - +279.3
     - 7 (5)
     - 310
     - -15.3
     - 15.4
     - As at the level alone.
   * - Receive parser
     - ``u_ctx0/u_cmd_decode.ticks_per_second_q[2]/QN`` to ``u_ctx0/u_rx_parser.u_desc_fifo.product_low[17]/D``
     - +47.8
     - -46.2
     - 22 (5)
     - 33
     - +0.3
     - 10.9
     - As at the level alone.
   * - Transmit builder
     - ``u_ctx0/u_tx_builder.u_frame_header.request[318]/QN`` to ``u_ctx0/u_tx_builder.u_frame_header.destination_sum[15]/D``
     - +76.7
     - -17.3
     - 20 (3)
     - 108
     - -28.1
     - 35.2
     - As at the level alone.
   * - Statistics counters
     - ``u_ctx0/rst_n/QN`` to ``u_ctx0/u_stat_counters.high_q[33]/D``
     - +289.5
     - +195.5
     - 10 (7)
     - 256
     - -57.3
     - 32.9
     - As at the level alone.
   * - Lookup: compare and way select
     - ``u_lookup.data_entries[49]/QN`` to ``u_lookup.result_data[23]/D``
     - +90.8
     - -3.2
     - 14 (6)
     - 361
     - -43.2
     - 11.4
     - As at the level alone.
   * - SRAM read: lookup ways data out
     - ``u_lookup.u_way3.u_macro/rd_out[38]`` to ``u_lookup.move_first_free[11]/D``
     - +776.4
     - +682.4
     - 2 (1)
     - 24
     - -42.4
     - 2.8
     - As at the level alone.
   * - SRAM input: lookup ways address, data, enables
     - ``u_arbiter.ingress_sets[2]/QN`` to ``u_lookup.u_way1.u_macro/ce_in``
     - +285.2
     - +191.2
     - 13 (6)
     - 286
     - -84.4
     - 12.7
     - As at the level alone.
   * - SRAM read: timer wheel slots data out
     - ``u_wheel2.u_slots.u_macro/rd_out[7]`` to ``u_wheel2.modify_word[7]/D``
     - +750.8
     - +656.8
     - 2 (0)
     - 22
     - -47.0
     - 2.6
     - As at the level alone.
   * - SRAM input: timer wheel slots address, data, enables
     - ``u_wheel2.modify_word[17]/QN`` to ``u_wheel2.u_slots.u_macro/addr_in[0]``
     - +117.7
     - +23.7
     - 14 (6)
     - 102
     - -79.9
     - 12.0
     - As at the level alone.
   * - Request stations and arbiter
     - ``u_station3.head_op[1]/QN`` to ``u_arbiter.ingress_sets[26]/D``
     - +184.0
     - +90.0
     - 21 (11)
     - 576
     - -82.1
     - 18.3
     - As at the level alone.
   * - Response routers and command router
     - ``u_lookup.result_valid[3]/QN`` to ``u_router3.rsp_data[14]/D``
     - +225.7
     - +131.7
     - 12 (6)
     - 340
     - -83.8
     - 18.8
     - As at the level alone.
   * - Timer wheels
     - ``u_wheel3.queue_read_pointer[1]/QN`` to ``u_wheel3.delta_old[15]/D``
     - +123.2
     - +29.2
     - 23 (3)
     - 103
     - -8.8
     - 19.3
     - As at the level alone.
   * - Capture hop: capture_in to stage 0
     - ``capture_in_data[457]`` to ``u_capture.u_stage0.data_out[457]/D``
     - +222.5
     - +179.5
     - 1 (1)
     - 76
     - -171.8
     - 10.2
     - Nothing: stage 0 is clocked early by design.
   * - Capture hop: stage 0 to stage 1
     - ``u_capture.u_stage0.data_out[242]/QN`` to ``u_capture.u_stage1.data_out[242]/D``
     - +621.0
     - +527.0
     - 5 (5)
     - 386
     - +73.1
     - 23.3
     - As at the level alone.
   * - Capture hop: stage 1 to stage 2
     - ``u_capture.u_stage1.side_out[58]/QN`` to ``u_capture.u_stage2.side_out[58]/D``
     - +451.9
     - +357.9
     - 5 (5)
     - 383
     - -87.7
     - 21.6
     - As at the level alone.
   * - Capture hop: stage 2 to capture_out
     - ``u_capture.u_stage2.data_out[142]/QN`` to ``capture_out_data[142]``
     - +196.4
     - +153.4
     - 2 (2)
     - 61
     - -46.4
     - 6.2
     - Nothing: 153 ps spare.
   * - APB crossing: clk_apb to clk_core
     - ``u_apb_regs.crossing_target[0]/QN`` to ``u_bridge.access_port[1]/D``
     - +922.5
     - +828.5
     - 2 (0)
     - 38
     - -
     - 5.9
     - As at the level alone.
   * - APB crossing: clk_core to clk_apb
     - ``u_bridge.crossing_read_data[28]/QN`` to ``u_apb_regs.apb_prdata[28]/D``
     - +984.8
     - +890.8
     - 3 (1)
     - 15
     - -
     - 3.8
     - As at the level alone.
   * - APB domain: clk_apb to clk_apb
     - ``rst_apb_n`` to ``u_apb_reset.stage1_reg/D``
     - +1103.0
     - +1009.0
     - 1 (1)
     - 129
     - -
     - 9.3
     - As at the level alone.
   * - Top port: raw resets in
     - ``rst_core_n`` to ``u_core_reset.stage1_reg/D``
     - +1047.0
     - +952.9
     - 2 (2)
     - 177
     - -
     - 8.6
     - As at the level alone.
   * - Top port: stream inputs
     - ``tx1_tready`` to ``u_ctx1/u_tx_builder.u_output_buffer.tx_tdata[7]/D``
     - +222.5
     - +165.5
     - 9 (6)
     - 52
     - -55.4
     - 9.0
     - Nothing: 166 ps through the partition's ready split, where the partition alone misses by 12 ps.
   * - Top port: stream outputs
     - ``u_ctx2/u_tx_builder.u_output_buffer.tx_tdata[121]/QN`` to ``tx2_tdata[121]``
     - +317.3
     - +260.3
     - 5 (5)
     - 65
     - -59.0
     - 5.6
     - Nothing.
   * - Top port: APB inputs
     - ``apb_paddr[14]`` to ``u_apb_regs.scratch[17]/D``
     - +4775.0
     - +4775.0
     - 12 (7)
     - 212
     - -482.1
     - 18.9
     - As at the level alone.
   * - Top port: APB outputs
     - ``u_apb_regs.apb_prdata[24]/QN`` to ``apb_prdata[24]``
     - +5113.0
     - +5113.0
     - 4 (4)
     - 132
     - +459.4
     - 12.1
     - As at the level alone.
   * - Top port: scan in
     - ``scan_in[40]`` to ``u_apb_regs.scratch[24]/SI``
     - +5809.0
     - +5809.0
     - 2 (2)
     - 140
     - -482.0
     - 6.5
     - As at the level alone.
   * - Top port: scan out
     - ``u_apb_regs.apb_prdata[20]/QN`` to ``scan_out[40]``
     - +5669.0
     - +5669.0
     - 4 (4)
     - 140
     - +459.5
     - 5.4
     - As at the level alone.
   * - Other, worst endpoint of no class
     - ``u_station3.head_address[8]/QN`` to ``u_bridge.crossing_read_data[26]/D``
     - +173.1
     - +79.1
     - 17 (9)
     - 423
     - -81.8
     - 23.7
     - As at the top alone.

Partition pins in the four placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack through each pin group of each placement, at 1,205 / 1,111
ps, flat and at the top alone. The receive ready and transmit stream pins
drive the top's stream outputs directly. Placements 0 and 3 have the longer command channels (over 300 um of wire
with 7 to 10 cells, against 110 to 210 um in placements 1 and 2), and
placement 3's is the tightest partition channel at 1,111 ps (+200 ps).

Flat:

.. list-table::
   :header-rows: 1

   * - Pin group
     - ``u_ctx0``
     - ``u_ctx1``
     - ``u_ctx2``
     - ``u_ctx3``
   * - reset in
     - +792.9 / +698.9
     - +708.2 / +614.2
     - +790.3 / +696.3
     - +777.8 / +683.8
   * - receive stream in
     - +290.9 / +233.9
     - +288.5 / +231.5
     - +303.6 / +246.6
     - +291.6 / +234.6
   * - receive ready out
     - +416.4 / +359.4
     - +419.4 / +362.4
     - +401.7 / +344.7
     - +415.7 / +358.7
   * - transmit ready in
     - +224.6 / +167.6
     - +222.5 / +165.5
     - +237.8 / +180.8
     - +225.8 / +168.8
   * - transmit stream out
     - +331.3 / +274.3
     - +333.9 / +276.9
     - +317.3 / +260.3
     - +331.1 / +274.1
   * - request out
     - +460.3 / +366.3
     - +426.1 / +332.1
     - +392.7 / +298.7
     - +410.1 / +316.1
   * - request ready in
     - +594.7 / +500.7
     - +597.1 / +503.1
     - +617.2 / +523.2
     - +525.2 / +431.2
   * - response in
     - +738.1 / +644.1
     - +705.6 / +611.6
     - +721.1 / +627.1
     - +714.5 / +620.5
   * - response ready out
     - +486.0 / +392.0
     - +508.3 / +414.3
     - +519.2 / +425.2
     - +458.9 / +364.9
   * - command in
     - +425.9 / +331.9
     - +692.3 / +598.3
     - +686.4 / +592.4
     - +300.0 / +206.0
   * - command ready out
     - +422.3 / +328.3
     - +711.0 / +617.0
     - +638.8 / +544.8
     - +294.0 / +200.0

Top alone:

.. list-table::
   :header-rows: 1

   * - Pin group
     - ``u_ctx0``
     - ``u_ctx1``
     - ``u_ctx2``
     - ``u_ctx3``
   * - reset in
     - +796.9 / +702.9
     - +712.2 / +618.2
     - +794.3 / +700.3
     - +781.8 / +687.8
   * - receive stream in
     - +307.7 / +250.7
     - +305.2 / +248.2
     - +320.4 / +263.4
     - +308.3 / +251.3
   * - receive ready out
     - +398.4 / +341.4
     - +401.5 / +344.5
     - +383.7 / +326.7
     - +397.8 / +340.8
   * - transmit ready in
     - +241.5 / +184.5
     - +239.4 / +182.4
     - +254.7 / +197.7
     - +242.7 / +185.7
   * - transmit stream out
     - +313.2 / +256.2
     - +315.8 / +258.8
     - +299.2 / +242.2
     - +313.1 / +256.1
   * - request out
     - +454.5 / +360.5
     - +420.1 / +326.1
     - +387.1 / +293.1
     - +404.2 / +310.2
   * - request ready in
     - +598.7 / +504.7
     - +601.1 / +507.1
     - +621.2 / +527.2
     - +529.2 / +435.2
   * - response in
     - +742.1 / +648.1
     - +709.6 / +615.6
     - +725.1 / +631.1
     - +718.5 / +624.5
   * - response ready out
     - +480.5 / +386.5
     - +502.5 / +408.5
     - +513.6 / +419.6
     - +453.9 / +359.9
   * - command in
     - +429.9 / +335.9
     - +696.3 / +602.3
     - +690.4 / +596.4
     - +304.0 / +210.0
   * - command ready out
     - +417.2 / +323.2
     - +705.8 / +611.8
     - +632.6 / +538.6
     - +288.4 / +194.4

Scan and shift mode
~~~~~~~~~~~~~~~~~~~

Shift mode runs clk_core at 10,000 ps, so only the APB crossings' bound of
one clk_core period changes with the grade (-94 ps). Setup has several
nanoseconds everywhere; scan is a hold question, and its worst hold link is
the partition's window entry (+4.8 ps), as in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 8 7 6 6 6

   * - Class
     - Worst path at 1,205
     - 1,205 ps
     - 1,111 ps
     - Cells (repeaters)
     - Wire (um)
     - Skew (ps)
     - Load (fF)
   * - Scan chain links, shift
     - ``u_stat_counters.high_q[129]/QN`` to ``u_rx_parser.u_desc_fifo.entry[340]/SI``
     - +9462.0
     - +9462.0
     - 4 (4)
     - 124
     - -48.9
     - 9.2
   * - Scan in port to first flop, shift
     - ``scan_in[5]`` to ``u_rx_parser.u_header_fields.record_desc[51]/SI``
     - +4774.0
     - +4774.0
     - 2 (2)
     - 141
     - -25.7
     - 12.5
   * - Last flop to scan out port, shift
     - ``u_ctx_pipe.u_window.g_entry[3].entry_q[145]/QN`` to ``scan_out[5]``
     - +4756.0
     - +4756.0
     - 3 (3)
     - 114
     - -22.8
     - 14.6
   * - Other, worst endpoint of no class
     - ``tx_tready`` to ``u_tx_builder.u_output_buffer.tx_tdata[7]/D``
     - +5557.0
     - +5557.0
     - 8 (5)
     - 46
     - -26.8
     - 9.0

Flat, where the partition's links are the same as alone:

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 8 7 6 6 6

   * - Class
     - Worst path at 1,205
     - 1,205 ps
     - 1,111 ps
     - Cells (repeaters)
     - Wire (um)
     - Skew (ps)
     - Load (fF)
   * - Scan chain links, shift
     - ``u_ctx2/u_stat_counters.high_q[129]/QN`` to ``u_ctx2/u_rx_parser.u_desc_fifo.entry[340]/SI``
     - +9462.0
     - +9462.0
     - 4 (4)
     - 124
     - -48.8
     - 9.2
   * - Top scan chain links, shift
     - ``u_apb_regs.crossing_target[0]/QN`` to ``u_apb_regs.crossing_address[10]/SI``
     - +9794.0
     - +9794.0
     - 0 (0)
     - 23
     - -0.2
     - 5.8
   * - Top scan in port to first flop, shift
     - ``scan_in[40]`` to ``u_apb_regs.scratch[24]/SI``
     - +5809.0
     - +5809.0
     - 2 (2)
     - 140
     - -482.0
     - 6.5
   * - Last flop to top scan out port, shift
     - ``u_apb_regs.apb_prdata[20]/QN`` to ``scan_out[40]``
     - +5669.0
     - +5669.0
     - 4 (4)
     - 140
     - +459.5
     - 5.4
   * - APB crossing: clk_apb to clk_core
     - ``u_apb_regs.crossing_target[0]/QN`` to ``u_bridge.access_port[1]/D``
     - +922.5
     - +828.5
     - 2 (0)
     - 38
     - -
     - 5.9
   * - APB crossing: clk_core to clk_apb
     - ``u_bridge.crossing_read_data[28]/QN`` to ``u_apb_regs.apb_prdata[28]/D``
     - +984.8
     - +890.8
     - 3 (1)
     - 15
     - -
     - 3.8
   * - Other, worst endpoint of no class
     - ``apb_paddr[14]`` to ``u_apb_regs.scratch[17]/D``
     - +5275.0
     - +5275.0
     - 12 (7)
     - 212
     - -482.1
     - 18.9

Hold at FF
----------

Hold does not move with the period. Every FF session gives the same worst
hold and no failing endpoint at both periods and in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold at 1,205 ps
     - At 1,111 ps
     - Path
   * - Partition alone
     - +4.8 ps
     - +4.8 ps
     - scan link ``u_ctx_pipe.u_window.g_entry[3].entry_q[250]`` to ``g_entry[1].entry_q[250]/SI``
   * - Top alone
     - +7.0 ps
     - +7.0 ps
     - ``u_lookup.data_entries[32]`` to ``u_lookup.result_data[22]``, of the ECO
   * - Flat
     - +4.8 ps
     - +4.8 ps
     - the partition's scan link, in every placement

The top's clock tree
--------------------

The ECO'd top's trees, walked from each clock port through its buffers,
inverters and clock gates to the sinks, at each corner (the tree is the same
at both periods). Insertion is each sink's arrival midway between early and
late:

.. list-table::
   :header-rows: 1

   * - Tree, sinks
     - Cells
     - SS min / mean / max (ps)
     - TT min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk_core``, 6,811 registers
     - 738 (716 buffers, 6 inverters, 16 clock gates)
     - 495.8 / 622.4 / 652.0
     - 367.3 / 454.1 / 473.6
     - 290.8 / 356.1 / 370.8
   * - of them the capture stage 0, 576 registers
     -
     - 495.8 / 500.8 / 506.7
     - 367.3 / 371.5 / 376.5
     - 290.8 / 295.3 / 300.3
   * - of them the other 6,235 registers
     -
     - 621.3 / 633.6 / 652.0
     - 451.6 / 461.7 / 473.6
     - 351.5 / 361.7 / 370.8
   * - ``clk_core``, the four partitions' clock pins
     -
     - 378.5 / 384.1 / 394.9
     - 271.1 / 281.8 / 288.0
     - 209.0 / 221.7 / 227.3
   * - ``clk_core``, the four lookup ways
     -
     - 624.4 / 625.4 / 626.5
     - 448.1 / 448.9 / 449.7
     - 345.6 / 346.1 / 346.7
   * - ``clk_core``, the four wheel slots
     -
     - 624.7 / 628.5 / 633.8
     - 455.8 / 460.2 / 464.1
     - 356.5 / 362.0 / 365.2
   * - ``clk_apb``, 123 registers
     - 8 buffers
     - 163.9 / 164.5 / 164.8
     - 116.2 / 116.7 / 117.0
     - 88.8 / 89.4 / 89.7

The 722 buffers and inverters and 8 ``clk_apb`` buffers are the 730 clock
tree cells that ``checks-cells`` counts at the top. The register mean at SS,
622.4 ps, is the mean that the top's constraints count the port delays from.

What the figures call for
-------------------------

Ranked by the slack that each needs at 1,111 ps:

1. The receive parser's renewal-time multiply (``product_low``) needs
   46 ps. Its carry chain is RTL depth: split the product over two cycles or
   build it as a carry-save tree.
2. The transmit frame header's destination checksum needs 17 ps, and the
   VLAN strip's byte counts from the input queue's count 16 and 13 ps. All
   three are adder chains of RTL depth, to be registered part way.
3. The partition's transmit ready input needs 12 ps. Its 680 ps budget is
   fixed in ps while the top's windows scale with the period, and flat
   timing has 166 ps on the same path, so the partition's port budgets can
   be derived again at 1,111 ps (``checks-budgets``). The hold cell and the
   x1 inverter on the ready's split take 168 ps of the path.
4. The lookup's present-key select from the ECO needs 3 ps. Its x1 gates
   could not be sized on the locked placement, and a layout of the patched
   RTL sizes them.

These are the 20 failing endpoints of the partition alone and the one of
the top alone; flat timing fails the partition's 24 register paths (six in
each placement) and the lookup's, and none that crosses a partition's edge.

Met at 1,111 ps with under 30 ps to spare, and so to be watched in the
900 MHz layout: the context bank read and the forwarding mux into the
deadline compare (+12.1 and +20.9 ps, the banks clocked 49 ps after the
apply registers), the partition's scan output (+22.3 ps), the wheel slots'
address behind its hold padding (+23.7 ps) and the wheel's deadline delta
(+29.2 ps). The partition's scan input keeps 40.2 ps and every other class
60 ps or more, and hold, the crossings and shift mode need nothing.

What was and was not checked
----------------------------

- Timing only: no layout step, no sign-off run and no sign-off extraction.
  The partition is timed on its hand-off SPEF of each corner and the top on
  OpenROAD's extraction, as ``checks-flat`` does. The memories have typical
  views only and are derated 10% by the constraints.
- The TT corner was read for the clock tree only.
- Wire length is each net's whole routed length, branches off the path
  included. Skew at a port is against the constraints' mean, and at a
  partition pin of the top alone against the top's tree only.
- The worst path of no class is looked for among the 2,000 worst endpoints
  of each path group. At the partition it is the update FIFO's count (+87.3
  ps at 1,111 ps) and at the top a register read of station 3's head into
  the APB bridge (+79.1 ps).
- Each new script was seen to fail on a bad input: ``grade_table.py`` and
  ``grade_clock.py`` on a missing session, and a session on a class that
  matches no register (``grade: FAIL nothing matches regs:u_nothing\..*``)
  and on a missing class file.
