L1: global-route adjustments raised on met1 to met3, rejected
=============================================================

Detailed routing of R10's database (R12) and of R11 converges slowly: 166,242 and 188,450
violations after the first iteration, against 103,355 in R7, and after eight iterations of R12
most of the rest are shorts and spacing on met1 and met2 (4,923 and 4,327 shorts) while met4
carries 5% of the wire. The global router sees met1 and met2 as roomy: with adjustments of 0.2,
0.05, 0 and 0 it fills met1 to 40%, met2 to 31%, met3 to 34% and met4 to 10% of their capacity,
with no overflow (R10, R11).

L1 read R10's tree database (R8's placement, tree C5), removed the hold cells as the
global-route stage does, and ran pin access and the global router alone (8 threads, slow corner
only) with adjustments of 0.45, 0.35, 0.1 and 0 on met1 to met4, and -allow_congestion so that
the outcome could be read.

.. list-table::
   :header-rows: 1

   * - figure
     - R10 (0.2, 0.05, 0, 0)
     - L1 (0.45, 0.35, 0.1, 0)
   * - overflow after 50 extra iterations
     - 0
     - 7,001 (met2 4,007, met4 1,215)
   * - wire length
     - 8.82 m
     - 10.85 m
   * - wire on met1 / met2 / met3 / met4
     - 34 / 32 / 26 / 5%
     - 27 / 31 / 28 / 13%
   * - setup WNS before repair, ss
     - -1.030
     - -4.591
   * - router time
     - 3 min
     - 30 min

The tighter layers send the wires round the SRAM rows: the nets that cross a row can use only
the three 60 um gaps and the side bands, and there the derated met1 and met2 leave too little.
This is G8's trial t1 again on the new RTL and tree. The trial was stopped before detailed
routing, since its overflow and timing rule it out as a flow setting.

Not tried: derates that apply only outside the SRAM rows and their gaps (G8's t4 failed that way
on R7's tree), and a wider gap between the SRAMs, which the frozen outline does not allow
without moving the macros.
