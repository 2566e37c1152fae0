Fifth RTL timing pass
=====================

The fourth pass left the placed block 542 ps short of the 889 ps clock at SS
(commit c6f0ca3, ``make place`` with ideal clocks and no setup repair), with
a netlist that met the clock without wires. This pass did three things: it
made the setup repair at placement finish, it registered the refill result
in the queue manager, and it gave every bank its own write hit flags.

Setup repair at placement
-------------------------

On the placement of c6f0ca3 the repair of the fourth pass
(``repair_timing -setup -repair_tns 20``) had not finished its first
iteration after 40 minutes. Run again with ``-verbose`` on the same database,
it was still on the first endpoint after 2,520 passes and 22 minutes, gaining
2 to 3 ps per 100 passes::

    1000* ... -235.767 | ... | -430466.8
    2500* ... -160.139 | ... | -302817.2

So the run was not stuck. OpenROAD 26Q2's resizer stays on the worst endpoint
until it stops gaining, with up to 10,000 passes, and each pass retimes the
design. Of 72 stack samples, 54 were in delay calculation and the arrival and
required searches, 14 in the slew estimate of buffer removal, and one in the
TNS update that a single sample had shown before.

The placement stage now caps the passes at 2,500 (``place_repair_passes``),
skips buffer removal, and works on half of the failing endpoints
(``place_repair_tns 50``). Past the cap each other endpoint gets one pass,
which the resizer keeps even when it loses slack. On the placement of c6f0ca3
this took the worst slack from -545 to -143 ps and TNS from -815 to -163 ns
in 22 minutes on 4 threads; a fifth of the endpoints gave -154 ps and
-216 ns in 19 minutes. The resizer sized up 1,004 cells, swapped 5,357 from
LVT to SLVT (3.0% of the cells are SLVT) and inserted 237 buffers.

RTL changes
-----------

* Refill result register (design review row DR5-1, commit f56297b). The
  refill engine's link data, its channel and a one-hot flag per channel are
  registered in the queue manager and written into the heads in the next
  update, so the link SRAM output and its bypass reach one register next to
  the queue manager instead of the heads of 48 channels. While a result
  waits, lookups and the SOP head rule count it as a head and claims of its
  channel wait a cycle. The third claim of a triple now waits 4 cycles
  (3 before), within the specification's 8. The pipeline model takes the new
  timing and passes (1,772,097 states, 160 s with 4 threads).
* Per-bank write hit flags (DR5-2, commit ba066ba). The ingress's
  ``enqueue_valid`` and the allocator's ``write_valid`` came from the same
  ``store`` signal, so synthesis merged them into one flop beside the queue
  manager, and each bank decoded its hits from it: about 2,100 loads behind
  16 buffers on the placement of c6f0ca3. The allocator register now holds a
  hit flag for each bank and writer, taken from the one-hot picks, and each
  bank's data select, address select and enables use only its own two.

Figures
-------

Placed at SS with ideal clocks, each from its own synthesis and global
placement with ``make place``. The first two columns have no setup repair.
The third is the RTL and settings of commit cc99eb4 (run from a clone whose
two flow files differ from it in comments only), on 4 threads:

===============================  ===============  ===============  ===============
Figure                           c6f0ca3          8183c49          cc99eb4
===============================  ===============  ===============  ===============
RTL                              pass 4           refill register  and write hits
Setup repair at placement        none             none             50%, 2,500 passes
Worst setup slack                -542.2 ps        -391.1 ps        -108.1 ps
Total negative slack             -804 ns          -546 ns          -86 ns
Queue manager (class)            -542.2 ps        -299.9 ps        -108.1 ps
Link-follow loop (class)         -328.0 ps        -278.4 ps        -57.6 ps
First link read (class)          -179.7 ps        -95.2 ps         +64.1 ps
Bank selection (class)           -333.5 ps        -318.5 ps        -105.5 ps
Data write (class)               -226.5 ps        -281.9 ps        -99.3 ps
Crossbar (class)                 +331.2 ps        +335.0 ps        +304.7 ps
Cells after synthesis            168,038          167,864          165,342
Core (um)                        262.0 x 366.9    261.9 x 366.7    261.5 x 366.1
===============================  ===============  ===============  ===============

The refill register moved the queue manager's worst path from the refill
to the held claims and the per-channel counts, and setup repair then took
every class within about 110 ps. The link-follow loop, which the repair
sized well, is now the least of the failing classes. The three worst
classes, each about 100 ps short, are:

* Queue manager (-108.1 ps): ``segment_channel[11]`` of the second ingress
  stage, through about 240 ps of buffers that reach the 48 channels'
  compares, then the released-packet count arithmetic into
  ``packets_ge3[28]``, 32 cells.
* Bank selection (-105.5 ps): a free bitmap bit to the free index register,
  29 cells, with a chain of eight alternating NAND2 and NOR2 stages in the
  middle, the increment of ``bits & (~bits + 1)`` and the priority loop of
  the index search built as ripples.
* Data write (-99.3 ps): ``enqueue_address[6]``, into which synthesis merged
  the allocator's write index, through about 700 ps of buffers from the queue
  manager's side to bank 0's SRAM address.

Second part: the three worst classes
------------------------------------

Each of the three classes above got one change, on the RTL of cc99eb4:

* One-hot enqueue channel (DR5-5, commit ddda65e). The second ingress stage
  also registers the segment's channel one-hot (2 x 48 flops, decoded from
  the lookup stage's channel, where it has 633 ps to spare), and every
  channel's update takes its enqueue hits from these flops. The packet count
  flags (``packets_ge1`` to ``packets_ge4``) are now compares of the
  registered count offset by the held claims, and the late SOPs only pick
  one of three precomputed flag sets. Wire-free, the path into
  ``packets_ge3`` went from 23 levels and 777 ps to 12 levels and 442 ps.
* Free-index search (DR5-3, commits c63a3aa and 4e86344). The search is one
  4-way merge applied four times (bits to nibbles, nibbles to groups of 16,
  groups to quarters, quarters to the bank), each picking the lowest and the
  next non-empty part as one-hot selects, with every index an OR of the
  selected positions. The ripple of the increment and of the priority loop
  is gone. Wire-free, bitmap to ``free_index`` went from 810.9 to 675.1 ps
  (29 to 26 cells). The held flag now reaches the same registers in 735.7 ps
  (515.4 before), which placement has to show.
* Per-bank write address (DR5-4, commit eb2a2f0). Each bank has its own eight
  address flops in the allocator register, loaded from its own free index,
  so no bank's SRAM address hangs on ``enqueue_address`` beside the queue
  manager. Wire-free, the flop to the SRAM address is 2 cells and 146 ps
  (11 cells and 460 ps from ``enqueue_address`` before).

Wire-free STA at SS (OpenSTA, ideal clocks, no wire load, the functional
SDC) of the synthesis of the merged RTL (commit 39336d1, the netlist placed
below) gives a worst slack of +25.7 ps in the ``clk`` group, on the link
bank read index to a link SRAM read address, and no failing endpoint. It has
162,361 cells (150,271 without buffers) and 20,410 flops, against 165,342
(153,254) and 20,250 on cc99eb4.

Placed with ``make place`` on 4 threads, from its own synthesis and global
placement, with the setup repair above:

===============================  ===============  ===============
Figure                           cc99eb4          39336d1
===============================  ===============  ===============
Worst slack before setup repair  -494.7 ps        -385.8 ps
Worst setup slack                -108.1 ps        -65.6 ps
Total negative slack             -86 ns           -20 ns
Queue manager (class)            -108.1 ps        -54.1 ps
Link-follow loop (class)         -57.6 ps         -15.8 ps
First link read (class)          +64.1 ps         +35.2 ps
Bank selection (class)           -105.5 ps        -65.6 ps
Data write (class)               -99.3 ps         +117.2 ps
Crossbar (class)                 +304.7 ps        +241.2 ps
Slew repair buffers              15,595           16,464
Setup repair                     1,122 up, 5,882  873 up, 3,893
                                 to SLVT, 321     to SLVT, 296
                                 buffers          buffers
===============================  ===============  ===============

The data write now has 117 ps to spare, and the link-follow loop misses by
16 ps. The worst endpoints are within 66 ps of the clock:

* Bank selection (-65.6 ps): ``enqueue_valid[0]``, which is the allocator's
  held flag merged with the ingress's enqueue flag beside the queue manager,
  into bank 3's ``index_valid``, as the wire-free figures warned. The new
  write hit flag of bank 4 misses by 59.8 ps from the store decision, the
  DR-11 case of the far bank.
* Queue manager (-54.1 ps): a link bank's read index register through the
  link read arbitration into the refill engine's ``engine_data``, 30 cells.
* Request lane ``packet_channel`` (-58.8 ps) and the link write queue
  (-58.6 ps).

The stage was first stopped in its routing estimate, after the timing
reports were written, to give memory to a detailed routing run beside it,
and make deleted the unfinished database. It was run again from the same
global placement on 4 threads once the router had finished, and repeated
the timing figures exactly (-65.6 ps, -20,012.6 ps of TNS). That run gives
197,436 instances, 51.3% placed utilization and a routing estimate overflow
of 1,632 edges (7,124 on cc99eb4), and the picture ``runs/place_pass5.png``. The worst slack
is 21 ps beyond the bound of about -45 ps that the trial netlist has to meet
at placement, so that bound is not yet met. The next
changes follow from the list above: an unmerged held flag for the
allocator's bitmap update, the write hit flags' placement against the store
decision, and the link read grant into the refill engine.

Checks
------

On the merged RTL and bench (commit 3d1cbff), ``make sim`` passes all twelve
runs with write 2.000, read 1.881 and latency 7 at every bank. The helpers'
branches each ran ``signoff run --only lock,design,bench,mutants``; the
merged tree's figures are in the README. The pipeline model was rerun for
the refill register; the other changes alter no cycle rule that the models
encode.
