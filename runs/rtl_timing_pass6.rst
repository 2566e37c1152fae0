Sixth RTL timing pass
=====================

The frozen RTL (commit c8fdd96) placed 65.6 ps short of the 889 ps clock at
SS, with ideal clocks and setup repair at placement (commit 39336d1,
runs/rtl_timing_pass5.rst), against the bound of about -45 ps that the
trial netlist has to meet there. Wire-free, the same netlist had +25.7 ps
and no failing endpoint, so the misses were wire and fan-out. This pass
changed the RTL for each class worse than -45 ps, with the placed path
report as the reason, as the freeze requires.

What failed on the frozen RTL
-----------------------------

We listed every endpoint worse than -40 ps on the placed database of
39336d1 with ``report_checks -format summary`` and grouped them by start
and end register. Seven groups were beyond -45 ps:

==========================================================  ==========  =========
Start to end                                                Worst (ps)  Endpoints
==========================================================  ==========  =========
``enqueue_valid`` to the free banks' index and ``ahead``    -65.6       24
Walk ``fill_valid`` to bank 4's writer 1 write hit          -59.8       2
``heads`` and ``u_ingress.frame`` to the claim registers    -58.8       41
``enqueue_address`` to the link write queues                -58.6       18
Link bank ``read_index_q`` to the link SRAM read addresses  -58.3       43
Link bank ``read_index_q`` to ``engine_data``               -54.1       2
``held_fire``, ``pending`` in the queue manager             -52.0       13
==========================================================  ==========  =========

Three of them start at a flop that synthesis had merged with another of the
same function. The allocator's ``write_valid`` and ``write_index`` are the
ingress's ``enqueue_valid`` and ``enqueue_address``, which drive the queue
manager's 48 channels and are placed beside it. From there the held flag
crossed the die to all eight free banks (422 ps before it reached bank 3's
own logic) and the link address reached the link write queues through about
700 ps of buffers::

    enqueue_valid[0]$_SDFF_PP0_/QN ... 52.5
    wire7511/Y (BUFx10_ASAP7_75t_L) ... 246.3
    ...
    u_write_allocator.gen_free[3].u_free_bank.index_valid$_SDFF_PP1_/D  897.6  -65.6

The other groups were decisions with a wide fan-out behind them: the claim
decision (590 ps) reloaded 48 one-hot claim select flops, the packet queue
and ready through about 250 ps of buffers, and the returning link entry's
EOP bit went through four gates and a 10-load buffer before the walk's
next read.

RTL changes
-----------

Each change has a row in doc/design_review.rst (DR6-1 to DR6-10) with the
case it can break and the runs and fault builds behind it.

* Held flag and index per free bank (DR6-1). Each free bank takes its held
  flag and held index from flops of its own in the allocator register,
  loaded from the one-hot picks and the bank's own free index, instead of
  decoding ``write_valid``, ``write_bank`` and ``write_index``.
* Link address copy (DR6-2). The link write queues take the segment
  address from a copy of their own in the ingress.
* Late read issue in the find-first (DR6-3). The read scheduler hands over
  each head's bank from flops and the two issue flags late, and the
  find-first counts the read candidates back only at its last gates.
  Writer 1's store flag is registered once and ANDed behind each bank's
  pick flag, so the far bank's flops wait only for writer 0's store.
* Claim lookup and its fan-out (DR6-4, DR6-5). The claim selects a copy of
  every channel's head count and a registered flag for an open packet not
  released early, and the decision only enables the claim select load,
  no longer gates the packet queue write, and picks ready at the last gate.
* Held fire flags per group of eight channels (DR6-6) and the notification
  mask built for both last picks (DR6-7) in the queue manager.
* Link read (DR6-8, DR6-9). The walk forms its next link read for both
  values of the returning EOP bit, and each link bank has its own copy of
  read index bit 0 for the SRAM half select.
* Chosen-bank mask (DR6-10). The first placement of these changes missed on
  one endpoint only, bank 3's held flag, from ``link_push_data[10]``::

      link_push_data[10]$_SDFF_PP1_/QN ... 79.6
      _168877_/Y (BUFx4_ASAP7_75t_L) ... 170.7
      ...
      wire1307/Y (BUFx4f_ASAP7_75t_SL) ... 894.8
      u_write_allocator.gen_free[3].u_free_bank.held$_SDFF_PP0_/D  897.1  -54.6

  The eligibility's copy of the chosen banks (``chosen_bank``, reset high)
  had the same next value as the bank bits of the new link address copy
  (also reset high), so synthesis merged the two, and the copy sat by the
  link banks. The chosen banks are now an 8-bit mask register with the held
  flags' next value and a reset value of its own.

Figures
-------

Placed at SS with ideal clocks, each from its own synthesis and global
placement with ``make place`` on 4 threads (the flow of commit 51767d2, with
its setup repair at placement). The first column is the run of the fifth
pass. The second is the merge of the first nine changes (branch head
f0e365e), the third adds the chosen-bank mask (commit 7298c76; the run was
of merge 9bf84fa, whose other commits change only the testbench). A run of an
earlier, partial merge was stopped in its global placement once every change
had landed.

================================  ============  ============  ============
Figure                            39336d1       f0e365e       7298c76
================================  ============  ============  ============
Worst slack before setup repair   -385.8 ps     -419.2 ps     -353.9 ps
Worst setup slack                 -65.6 ps      -54.6 ps      -34.0 ps
Total negative slack              -20.0 ns      -6.0 ns       -5.9 ns
Link-follow loop (class)          -15.8 ps      -37.2 ps      +9.4 ps
First link read (class)           +35.2 ps      -30.9 ps      -26.9 ps
Bank selection (class)            -65.6 ps      -54.6 ps      -30.2 ps
Queue manager (class)             -54.1 ps      -33.0 ps      -34.0 ps
Data write (class)                +117.2 ps     +173.1 ps     +151.9 ps
Crossbar (class)                  +241.2 ps     +306.0 ps     +133.9 ps
Egress ready input                -38.3 ps      -26.8 ps      -23.7 ps
Cells after synthesis             162,361       166,458       168,219
Without buffers and ties          150,271       154,303       155,985
Flops                             20,410        20,655        20,658
Instances after placement         197,436       200,647       203,949
Placed utilization                51.3%         51.4%         51.9%
Routing estimate overflow         1,632         474           1,231
================================  ============  ============  ============

The classes are those of ``reports/place_paths.txt``, each its worst
endpoint. On 7298c76 every endpoint is within -34.0 ps, inside the bound of
about -45 ps that the trial netlist has to meet at placement. The worst
paths now start at the queue manager's held fire group copies (-34.0 ps into
the second heads, 13 endpoints, and -33.9 ps into the newest packets' first
segments, 48) and at a link bank's write address register into the refill
read address (-32.9 ps). A listing of every endpoint worse than -15 ps
(``report_checks -format summary``, grouped by start and end register) has
no path from ``enqueue_valid``, ``enqueue_address``, ``fill_valid`` or
``link_push_data`` any more.

The routing estimate at placement (10 congestion iterations, clock nets
left out) moves a lot between netlists: 1,632, 474 and 1,231 overflowed
edges. On the frozen RTL the full global routing of the fourth full pass
ended at 77 (runs/full_pass4.rst). The picture of the placement of 7298c76
is ``runs/place_pass6.png``.

The changes cost cells. Each change synthesized alone added 700 to 2,100
cells without buffers and ties, and the synthesis of the merged RTL moves by
about a thousand cells between netlists of nearly equal RTL. At 155,985 the
block is 5,985 cells over the sign-off ceiling of 150,000, which stands in
signoff/pending. The fixed outline holds it at 48.4% starting utilization
(floorplan report of the run of 7298c76).

Checks
------

On the merged tree (commit 9bf84fa), ``make sim`` passes all twelve runs with
write 2.000, read 1.881 and latency 7 at every bank, ``make sim-unit`` and
the unit bench's bad input pass, and ``make sim-cases`` has every bad input
failing its run. ``signoff run --only lock,design,bench,mutants,coverage``
passes: mutants 28 of 30 (93.3%) and 19 of 20 in control, with survivors 20,
21 (argued equivalent in tb/README.rst) and 91 as before, lines 99.8% and
branches 98.9%. Two survivors of the queue manager changes (22 and 30) got
bench cases of their own before that run. The Murphi models were not changed,
since no cycle rule changed; ``make model`` passed on the branch of the link
read changes (pipeline 1,772,097 states in 248 s, messages 8,710,779 states
in 278 s), and the messages model ran past its five minutes twice on another
branch on a machine at a load of about 19.
