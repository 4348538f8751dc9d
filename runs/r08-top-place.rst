Top placed with blockages over the partitions
=============================================

The top's netlist of run r02 (32,553 cells, 9,832 flops) was placed with the placed views of
the partitions from run r06 (slice 442.8 x 73.44 um, region table 54.43 x 328.86 um) on the
528.93 x 352.62 um die. Timing is at the slow corner with ideal clocks, 5% OCV and the SDC's
uncertainty. Paths into and out of the partitions rest on their placed views, so they are
estimates.

Cells over the partitions
-------------------------

Run r06c stopped in legalization. After global placement 614 cells stood over a partition,
and electrical repair added buffers along the long nets that cross the slices. No row lies
there, so the legalizer had to carry each of them up to 37 um (half a slice) to the nearest
channel, past its search window of 500 sites and 100 rows (27 um)::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

Raising the window to 60 um made the search run past 20 minutes. We now put hard placement
blockages over every partition and its halo in the floorplan. After global placement and the
pull into the group boxes, about 2,300 cells stand partly inside them (most only in the
halos, where the boxes end), and repair adds about 800 more. Before repair and before each
legalization, every such cell is moved just past the nearest blockage edge that lies in the
core and outside all blockages, so legalization needs only short moves. The top's setup
wraps ``detailed_placement`` with this step, so the clock tree and routing stages get it
too.

Strip fill
----------

With the blockages in place legalization still failed (run r08a), on 35 FIFO entry flops::

    [INFO DPL-0034] Detailed placement failed on the following 35 instances:
    [INFO DPL-0035]  u_ingress.entry\[4002\]_reg

The placement script pulled every member of a group into the first box of its region only.
For the ingress group that is the west strip, whose rows hold 2,944 um2 against 2,118 um2 of
ingress flops alone, before the FIFO's read multiplexers and the repair buffers. Taking each
flop into its nearest box instead, as run r08a did, overfilled the mouth of the middle
channel (553 um2 of flops for about 580 um2 of rows). The boxes of a group are now filled
evenly: a flop goes to the nearest box that still has room for its share of the group's
area, by row area with a tenth to spare. A group of one box, as in the partitions, is placed
as before.

The die is fixed by the region table's height (328.86 um plus two strips), so the three
vertical strips share 31.7 um. The west strip, which holds the input flops and most of the
FIFO, now takes the 12 um limit on the partitions' 0.432 um grid (11.66 um), and the middle
and east strips share the rest (9.94 and 10.10 um). Both hold little logic. The fill after
run r08e, from ``reports/place_strips.txt`` (cell area includes taps):

==============  =================  ========  =========  ======
strip           width x height um  rows um2  cells um2  fill %
==============  =================  ========  =========  ======
west            11.66 x 352.62     3,397.9   2,027.0    59.7
south           452.74 x 11.71     4,288.0   1,242.0    29.0
north           452.74 x 11.72     4,287.8   147.6      3.4
middle          9.94 x 329.18      2,624.1   328.6      12.5
east            10.10 x 352.62     2,820.5   95.8       3.4
south of table  54.43 x 11.90      529.1     1.3        0.2
north of table  54.43 x 11.86      514.4     81.2       15.8
channel 1       442.80 x 11.81     4,184.5   495.4      11.8
channel 2       442.80 x 11.81     4,064.9   1,001.2    24.6
channel 3       442.80 x 11.81     4,184.5   946.9      22.6
==============  =================  ========  =========  ======

The write crossbar and both ports' buffers fill 29% of the south strip, and the semaphore
buffer stands in the north-east corner (north of the table, 15.8%).

Port registers and pins
-----------------------

Flattening names a port register after its port (``rx_credit_reg``, ``wr0_wdata[393]_reg``,
``sem_address[7]_reg``), so none of them was in a group. They are now held in 20 um windows
at their pins, as in the partitions (3,378 port cells). ``rx_credit_reg`` also feeds the
credit count, so the window search leaves it out; held at its pin in run r08d, its input
path from the steering logic fell to -576 ps, and it now joins the ingress group instead.

The write responses go back to the slices' east edges, yet their pins stood under
``wo_grant`` at x = 82 um, while the response logic sat near x = 326 um. The B channel pins
now stand at the east end of the slices, and ``wr0_bid[6]`` to ``wr0_bready_reg`` went from
-90.0 to +14.8 ps (run r08f).

Setup repair
------------

Without it the worst paths were long wires behind small drivers (a 330 ps slew on
``u_ingress.read_pointer[1]_reg``, 440 ps on the ``sem_ready`` gate). At the top, placement
now ends with ``repair_timing -setup`` and a second legalization, which took about six
minutes (partitions unchanged).

Runs
----

Every run used the same netlist and partition views. Times are for the whole stage on four
threads, with the machine shared.

====  ================================================  ========  ==========  ======  ======
run   change                                            WNS ps    TNS ps      cells   time
====  ================================================  ========  ==========  ======  ======
r06c  none (60 um legalization window)                  stopped   stopped     33,929  --
r08a  blockages, cells moved off them, nearest box      DPL-0036  --          --      10 min
r08b  boxes filled evenly, west strip 11.66 um          -344.3    -90,421.5   35,425  11 min
r08c  port registers held at their pins                 -371.6    -103,879.4  35,182  10 min
r08d  ``rx_credit_reg`` at its pin, setup repair        stopped   --          --      --
r08e  setup repair at the end of placement              -90.0     -127.8      35,242  16 min
r08f  B channel pins at the east end of the slices      -273.7    -14,456.1   35,095  15 min
r08g  configuration registers in the north strip        -1,121.6  -98,227.0   35,386  15 min
r08h  only the operand registers there                  stopped   --          --      --
r08i  r08f with ``rx_credit_reg`` in the ingress group  -273.8    -14,218.1   35,095  15 min
====  ================================================  ========  ==========  ======  ======

Run r08e is kept, and the floorplan script is that of r08e (its floorplan was regenerated
from the final script and compared, instance by instance and pin by pin). It has a cell area
of 6,367.0 um2, 83.6% utilization of the core with the partitions, 11.9% SLVT cells, and
-7.2 ps of hold at the ingress pin flops with ideal clocks, which hold repair after the tree
mends. Setup repair took the worst slack from -374.1 to -90.0 ps, with 615 cells resized
(452 of them to a faster threshold voltage) and 107 buffers added. In run r08d the credit
register, held at its pin, lost 576 ps on its input side, because the credit return comes
from the steering logic. In runs r08g and r08h the configuration registers, moved to the
west end of the north strip, made the paths from the state machine and to the region
table's configuration pins far longer (-1,121.6 and -623.6 ps), so both were dropped.
Moving the B channel pins (r08f) mended the response path but moved the configuration
operand registers away from the FIFO in global placement, and the configuration path fell
to -273.7 ps. It is left out until that path is mended in the RTL.

The failing endpoints of run r08e, from ``reports/place_paths.txt`` (slack ps, start, end,
cell stages, stages that are not buffers or inverters)::

     -90.0 wr0_bid[6]                         wr0_bready_reg/D       10   8
     -30.5 u_ingress.read_pointer[1]_reg/QN   base_value[5]_reg/D    16   5
      -6.0 u_ingress.read_pointer[1]_reg/QN   base_value[8]_reg/D    16   5
      -1.0 u_ingress.read_pointer[1]_reg/QN   cfg_index[10]_reg/D    17   6
      -0.2 u_ingress.read_pointer[1]_reg/QN   beat_data[480]_reg/D   17   4

The credit output (``rx_credit_reg`` to ``rx_credit``) has +1.5 ps, and ``sem_ready`` to the
semaphore buffer, -161.9 ps in run r08b, now passes.

Paths that need RTL work
------------------------

* ``wr*_bid``, ``wr*_bvalid`` to ``wr0_bready_reg`` (-90.0 ps, 8 gates). The next value of
  ``bready`` is computed in ``rpe_top_response`` from the same cycle's ``bvalid`` and ``bid``
  (``accepted = bvalid & bready``, the slice decode of ``bid[7:6]``, a 3-bit add to each
  queue's count, the compare with 4 and the OR over four slices). The input budget leaves
  455 ps, of which the wire from the pins under ``wo_grant`` (x = 82 um) to the response
  logic (x = 326 um) takes 190 ps. The RTL should take ``bready`` from registered state only,
  for example room for two more responses in every queue (``next_count <= 2`` with the
  responses already taken counted), so that the inputs go straight to flops. Then the B
  channel pins can move to the slices' east end as in run r08f.
* ``u_ingress.read_pointer`` to the configuration operand registers (``base_value``,
  ``reply_address``, ``cfg_index``; -30.5 ps in r08e, -273.7 ps in r08f). The 3-bit read
  pointer selects 643 eight-way multiplexers, which costs 11 buffer stages and 470 ps after
  repair. The opcode is then decoded from the FIFO head in the same cycle (``head_unknown``
  and ``head_write_page`` select the operand), and the registers stand where their loads at
  the region table and the north-east corner pull them. The RTL should capture the head's
  opcode and words unchanged into registers beside the FIFO and decode them in the next
  cycle (the operation drains the slices first, so a cycle costs nothing), and the read
  pointer should be kept as registered copies for groups of bits (or one-hot), so that no
  select bit fans out to 643 multiplexers.
* Reset. The netlist has only two reset registers, ``u_reset.sync_rst_n_reg`` and
  ``u_completion.rst_n_reg``. Synthesis merged the six ``unit_rst_n`` registers of
  ``rpe_top_reset`` into one, and ``slice_rst_n``, ``table_rst_n`` and ``unit_stage_rst_n``
  into another, so one flop drives every unit's reset across the die (-290.5 ps to the write
  port valids in r08b, mended by repair in r08e). The registers need a keep attribute, or
  synthesis must leave them unmerged, and the netlist should be checked for 11 of them.
* ``rx_credit_reg`` also feeds the credit count, so it cannot stand at its pin (run r08d). A
  copy of the register for the pin would let it.

Clock tree on the placed views
------------------------------

The top was taken once through the clock tree script of the partitions (run r08k), with
the routed views of the region table and the placed view of the slice. The wrapper moved 74
tree and repair buffers off the partitions and legalization passed. The slice's placed view
gives its clock pin 1,683 fF and 1,564 ps of insertion delay (the unbuffered clock net), and
the tree builder balanced the top's registers against it with 2,582 delay buffers::

    13783.33 source latency beat_data[366]_reg/CLK ^
    -5713.61 target latency u_slice1/clk ^

Setup repair ended at -7,446.6 ps and 15,811 endpoints missed hold, so the run was stopped.
The top's tree needs the slice's routed views (or at least views from its clock tree stage).

Scan and checks
---------------

The chains were stitched on run r08e (16 chains of 5,094 to 5,095 flops through the top,
the lockup latches and all five partitions) and the shift simulation passed: 16 of 16
chains, 10,390 cycles. A first stitch against the slice's chain report from before its new
synthesis (1,090 flops a chain, now 1,113) failed the simulation on every chain, 92 cycles
off, which shows that the check catches a stale partition. The floorplan target check
passed all 18 items on the stitched database. The flow checks fail with 81 unconstrained
endpoints: ``scan_out[15:0]`` and the 64 lockup latches behind a partition, because the
partitions' placed views were written before their chains were stitched and have no arc on
``scan_out``, and ``u_reset.u_sync.first_stage_reg/D``, which only the reset's
``set_max_delay`` bounds. ``signoff run --early`` passed on the synthesized netlist and on
the stitched database (taps included). The second run judged the paths into the region
table by its routed views, but none into the slices, whose views do not exist yet.

Not run: global and detailed routing, the fast corner, hold repair and the GDS of the top.
The figures rest on the placed views of the partitions, whose clock pins carry the
unbuffered clock net (1,683 fF on the slice).
