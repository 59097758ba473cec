R21: both levels with the repairs of the RTL, signed off at 830.08 MHz
======================================================================

Eighteen defects of the RTL were mended in the register bus, the timers, the
lookup delete and insert outcomes, and the PPPoE, PPP and DHCP frame rules.
Each mend has a test that failed on the RTL before it (listed below). Both
levels were then laid out once more, with the flow unchanged at 1,111 ps, and
signed off at 830.08 MHz. The 900 MHz grade is deferred, so its two
configurations were not run on this layout.

The partition was built once, in the working checkout at commit 49ea01f, at 8
threads (``make THREADS=8 ctx_engine-final ctx_engine-views``). The top was
built three times (``make THREADS=8 amesbury_sem-final amesbury_sem-gds``),
since the flat budget check found the top's side of one partition output over
its budget twice.

Tests of the repairs
--------------------

Each test below was run on the RTL before its mend and failed with the line
given, and passes on the repaired RTL. The bench's own runs are in
``tb/run_bench.sh`` and, appended to existing entries, in the sign-off's bench
list. ``tb/ctx_engine_tb.sv`` is a bench of the partition alone
(``tb/run_ctx_engine_tb.sh``, in ``make checks-bench``), for the one case that
the top's ports cannot reach in a short run.

.. list-table::
   :header-rows: 1

   * - Defect
     - Test
     - Failure before the mend
   * - A held transmitter hangs the APB bus
     - ``apb_held_port``
     - port 0 CLIENT_MAC_LO write for client 5 did not end within 1 us while tx0_tready was held
   * - ``rst_apb_n`` does not free the bus
     - ``apb_reset_access``
     - port 1 VLAN read after rst_apb_n cut a waiting access did not end within 2000 ns
   * - A read cut by ``rst_core_n`` returns zero without an error
     - ``core_reset_access``
     - STATUS read cut by rst_core_n 24 ns after its setup ended without apb_pslverr and returned 00000000
   * - Retries after a transmit hold come back to back
     - ``retry_after_hold``
     - port 0 ctx 18 state PADI_SENT: timeout frame at cycle 20425, deadline not before 20835
   * - A renewal time of 32,767 ticks renews at once
     - ``renewal_saturated``
     - renewal REQUEST 10 ticks after the ACK, whose renewal time is 32,767 ticks
   * - The request for an IPCP Configure-Nak sets no deadline
     - ``ipcp_nak_deadline``
     - port 0 ctx 5 state IPCP_REQ_SENT: timeout frame at cycle 7798, deadline not before 7998
   * - A stop deletes another client's aliasing key
     - ``stop_alias``
     - DELETES 1 after the stop of client 20, 0 expected
   * - A start on a key held by another client reports nothing
     - ``insert_present_other``
     - port 1 INSERT_FAILED 0 after a start whose key another client holds, 1 expected
   * - A late set full fails the restarted client
     - ``ctx_engine_tb`` (``late_set_full``)
     - late_set_full: INSERT_FAILED reads 1, expected 0
   * - An empty AC-Cookie and the Relay-Session-Id are not returned
     - ``pado_tags``
     - PADR lacks the AC-Cookie of length 0 that the PADO carried
   * - A refusing PADS opens session 0
     - ``pads_refused``
     - a PADS of session 0 with Service-Name-Error opened the session stage
   * - A PADT or Terminate-Request of another session ends the session
     - ``foreign_session``
     - a Terminate-Request of session 0102 was answered in session 0002
   * - A Configure-Ack differs from its request
     - ``config_ack_echo``, ``config_reject``
     - LCP Configure-Ack identifier 31 options 01 04 05 c8 05 06 ca fe f0 0d, the request's 31 05 06 ca fe f0 0d 01 04 05 c8
   * - The request after a Configure-Nak keeps its identifier
     - ``ipcp_nak_ident``
     - IPCP Configure-Request after a Configure-Nak has identifier 1, expected the next one, 2
   * - A Configure-Ack of another identifier is taken
     - ``ack_ident``
     - LCP opened on a Configure-Ack of identifier 101, the request's is 1
   * - An Echo-Request is answered before LCP opens
     - ``echo_before_open``
     - Echo-Request in LCP ack received, sent an Echo-Reply
   * - A repeated IPCP Configure-Request in IPCP ack sent is ignored
     - ``ipcp_reack``
     - no IPCP Configure-Ack for the repeated request in IPCP ack sent, nothing sent
   * - A DHCP reply with IPv4 options is dropped
     - ``dhcp_ip_options``
     - no REQUEST for an OFFER with IHL 6, nothing sent

The lookup table's own bench gained a phase in which deletes with another
context's index must remove nothing (``tb/run_lookup_table_tb.sh``, 8 wrong
``DELETE_DONE`` results before the mend). On the repaired RTL the top's bench
passes all 37 runs, the lookup table's bench its 3 seeds and the partition's
bench both phases.

Two faults of the new tests were found once the RTL passed them, and were
mended in the tests: ``retry_after_hold`` kept each client's frame times in an
unpacked array of queues, whose sizes the simulator mixed up between clients,
and it did not allow for a frame that waited in the transmit path through the
hold or for the wheel's full slots. The reference model of the wheel
(``model/timer_check.sv``) now takes the due test from the partition's live
count, as the repaired partition does.

Layouts
-------

Synthesis of the partition went from 34,681 cells (commit ae98345, at
1,111 ps) to 36,715; its registers fell from 10,271 to 9,964, and its area
rose by 1.7%.

The first top met the flow's timing (+38.6 ps setup, +7.0 ps hold after
routing), but the flat budget check at 830.08 MHz found the top's path from
``u_ctx3/rsp_ready`` over its 520 ps::

    flat: miss: u_ctx3 output rsp_ready: 533.7 ps of 520, early spare 124.8 ps
    PARTS output rsp_ready  u_ctx3/rsp_ready  start 0.0 logic 368.7 repeater 127.7 hold 0.0 wire 16.0 end 21.3 use 533.7 of 520

The repair that keeps the tick count flowing through a held response channel
had put ``rsp_ready`` into the choice of the channel's next word: four levels
of the 32-bit data select where the router had one. The second top (b74f8c8)
took ``rsp_ready`` out of the held word's choice, but synthesis still put it
eight levels deep through the data register's enables (564.3 ps of 520). The
third top (089c6f0) builds the word for a taken channel and the word for a
held one from registers alone, and ``rsp_ready`` only picks between them.
Synthesis then takes it through about 380 ps, and the budget check passes
(worst port 94.1% at SS).

.. list-table::
   :header-rows: 1

   * - 
     - R20
     - R21
     - Target
   * - Partition setup / hold after routing (flow, 1,111 ps)
     - +13.3 / +4.1 ps
     - +19.3 / +4.1 ps
     - >= 0
   * - Top setup after routing (flow, 1,111 ps)
     - +58.0 ps
     - +92.5 ps
     - >= 0
   * - Whole design placed cells, hold buffers
     - 190,091, 2,113
     - 200,221, 1,806
     - at most 192,000 and 5,000
   * - Top clock tree cells
     - 455
     - 325
     - at most 454
   * - Partition mean clock arrival SS / TT / FF
     - 237.9 / 171.9 / 133.8 ps
     - 243.3 / 175.0 / 136.0 ps
     - 
   * - Global routing overflow of the top
     - 469 tracks
     - 567 tracks on 565 edges, all with free tracks
     - 0, at most 17
   * - Detailed routing violations
     - 0
     - 0 at both levels
     - 0

The top's flow ends with two readings of hold. Its hold step after routing
reads +10.08 ps on the extracted wires, with the port reference chosen again
as sign-off does; the flow's final report reads -10.0 ps at SS on the west
capture stage's inputs, timed there from a reference register clocked through
a timer wheel's clock gate. The flat check with the sign-off constraints reads
+19 ps at SS and +5 ps at FF, and sign-off's own timing is the judge (below).

Pins
----

``python3 checks/handoff/lef_pins.py`` against release 1.2's abstracts
(rebuilt from 22e3666, whose routed DEFs have the sha256 6a37d7f2 and 5f81d68a
recorded in R20; the top's abstract written from its routed database by
``write_abstract_lef``, as the views write it)::

    lef_pins: ctx_engine: 498 pins, 167.508 x 148.23 um; reference ctx_engine: 498 pins
    lef_pins: PASS 498 pins, 550 shapes, outline and pin order equal
    lef_pins: amesbury_sem: 2506 pins, 720.036 x 360.09 um; reference amesbury_sem: 2506 pins
    lef_pins: PASS 2506 pins, 8249 shapes, outline and pin order equal

The views give the mean register clock arrival of the partition as 243.3,
175.0 and 136.0 ps at SS, TT and FF, and of the top as 522.0, 385.8 and
306.1 ps.

Sign-off
--------

Whole runs at 830.08 MHz in the working checkout, each with ``--record``, so
that its figures went into ``runs/signoff.csv``. The partition's run began at
commit 49ea01f's layout with the bench of that time; commit e746215 later
added a check of the read data on every APB error, and b09697b a check to
``config_reject``, which the partition's run did not have::

    signoff run signoff/ctx_engine.toml -j 4 --record --out build/signoff/ctx_engine
    figures: ... synth_cells=36711 ... power_mw=40.354 period_ns=1.205 setup_slack_ns=0.057821 hold_slack_ns=0.00468
    SIGNOFF PASS ctx_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its mutant check passed with three survivors among the 50 drawn: an arm of
the event queue's frame grant that no run takes, a lost reset of the frame
header's second-frame flag, and the IPCP Configure-Reject's state term stuck
at 1. For the last, ``config_reject`` gained a check (b09697b) that fails on a
hand-made copy of the mutant (``SOURCE_OVERLAY``); sign-off's mutant check
has not run on it.

The top's run began at commit c14cf70 on the third top, after the
partition's run had passed, and its ``levels`` check read that run::

    signoff run signoff/amesbury_sem.toml -j 6 --record --out build/signoff/amesbury_sem
    PASS  slack        36 of 36 items passed, 1060 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=24853 die_area_um2=2.5928e+05 ... power_mw=229.22 period_ns=1.205 setup_slack_ns=0.17988 hold_slack_ns=0.010016
    SIGNOFF PASS amesbury_sem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst slacks, from ``timing/MODE/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +179.9
     - +19.4
   * - func TT
     - +283.1
     - +17.0
   * - func FF
     - +342.0
     - +10.0
   * - shift SS
     - +856.9
     - +19.4

The partition's run read +57.8 ps of setup and +4.7 ps of hold. The top's
hold at SS, +19.4 ps, answers the flow's final report (-10.0 ps).

The top's mutant check passed with five survivors. Two are new, both in the
APB bridge. The first inverts the condition of the refused access's clear of
the read data: the bench's check of zero read data with ``apb_pslverr``
(e746215) kills a hand-made copy of it, which keeps the old value, but
sign-off's mutant takes the value of another branch, the port's read data
register, and no refused access in the bench follows a nonzero read of the
same port. The second holds a state bit at 0 in the logic of
``request_taken``, which shows only when a new request arrives in the few
cycles while an abandoned write sends its data word. Both are listed as open.
The other three are those of release 1.2 (``runs/r14_eco.rst``).

Own checks
----------

On R21's routed partition and third top, at 830.08 MHz (``make GRADE=830 -k
checks-scan checks-xcheck checks-latency checks-cells checks-timer checks-flat
checks-budgets checks-hold checks-hold-levels checks-busplan``, then
``checks-power`` and ``checks-figures`` once the sign-off runs had written
their activity and reports)::

    scan_shift: PASS, 8 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    scan_shift: PASS, 41 chains shift their length twice, scan_en held 8 cycles around each of its 4 changes
    xcheck: PASS, every control output known after reset and the sweeps
    latency: PASS, round trip 7 cycles (limit 11), capture bus 3 cycles
    cells: whole design    124219  47059        2457          1806      24680        200221  36176  121216  614665     24           0
    timer_check: PASS
    flat: func slow: worst setup slack 0.114 ns, worst hold slack 0.019 ns
    flat: func fast: worst setup slack 0.336 ns, worst hold slack 0.005 ns
    flat: u_ctx3: mean register clock arrival 571.3 ps, worst port uses 94.1% of its budget
    checks-budgets: PASS
    busplan: PASS 30 buses match the routed design
    power: PASS whole design 229.8 mW at TT on the workload
    ir_sum: VDD: 0.35 + 1.54 = 1.89% (at most 2.5%)
    ir_sum: VSS: 0.34 + 1.31 = 1.65% (at most 2.5%)
    figures: ctx_engine: utilization 52.1% (target 53%, within 4 points)
    figures: widest channel 10.04 um, south strip 8.10 um (each at most 12)
    checks-figures: PASS

The bus plan's table was taken from this run's measurement
(``doc/bus_plan.rst``) before the check above. The top's clock takes 2.87 mW
of the 229.8 mW, and SLVT cells are 2.0% of the partition's and 1.7% of the
top's.
``make checks-bench`` passes with the three benches. The checks of the 900 MHz
grade were not run.

Test command
------------

``.ci/run`` on clean clones with an empty ``HOME`` and ``CI=true`` ended with
``ci: all checks passed`` at e746215 in 1,570 s and at b09697b, the last
commit that changes the bench, in 1,527 s (25 min), each beside the top's
sign-off run. Later commits change only documents and run records.

Pictures
--------

``doc/images/amesbury_sem_layout.png`` was drawn from R21's routed top
(ea261bc), and ``doc/images/ctx_engine_layout.png`` from its routed partition
by ``make ctx_engine-final`` (it went in with 649ac86).

Not run
-------

The 900 MHz configurations, ``make release`` and ``make handoff`` were not run
on R21, so no ``--release`` run stands for it. The checks of the 900 MHz grade
were not run either.
