Top static IR drop on the routed grid
=====================================

The top's sign-off drop on the layout of ef729dd was 15.40 mV (1.28%) on
VDD and 14.46 mV (1.20%) on VSS at full load, against a share of 1.3%. The
drop was mapped on that routed database with ``flow/top/ir_routed.tcl``
(``make top-ir-map``). It solves the same grid as sign-off's ``ir`` check,
with the kit's sheet and via resistances, the cells' power from the sign-off
power run (``power/instances.tsv``), each lane at its own run's 36.44 mW and
the five taps a net as sources, and it reproduced sign-off's 15.40 mV. The
worst drop is reported at the cell pins of each region and at each lane's
supply node. To see which layer carries the drop, the same solution was
repeated with one layer, or one group of layers, made nearly ideal.

Cause
-----

.. list-table::
   :header-rows: 1

   * - Grid of ef729dd
     - VDD, spine (mV)
     - VDD, south lanes (mV)
     - VSS, spine (mV)
   * - As signed off
     - 15.40
     - 12.73
     - 14.46
   * - TopMetal2 ideal
     - 5.74
     - 3.21
     - 6.52
   * - TopMetal1 ideal
     - 7.38
     - 4.56
     - 8.33
   * - TopVia2 ideal
     - 12.53
     - 10.04
     - 11.67
   * - Metal1 to Metal5 and their vias ideal
     - 12.44
     - 12.71
     - 10.52
   * - Sources every 80 um along the outer strips
     - 8.68
     -
     -

The lanes sit at 11.3 to 12.7 mV, so most of the drop lies between the taps
and the lane pins, and about 3 mV is local to the spine. With sources spread
along the outer ring strips the worst drop fell to 8.68 mV. About 6.7 mV
therefore falls along the 11 um TopMetal2 edge strips, from each tap to the
few places where the straps reach the ring. The straps run parallel to the
edge strips and touch the ring only through the TopMetal1 of the ring sides
and the channel risers.

Reading the layout also showed that every VSS tap sat on the second ring
strip, behind the outer VDD strip at the same x. TopMetal2 is the top layer,
so the chip grid could not have reached a VSS tap.

Fix
---

Three changes were made to the grid after pdngen (``flow/top/pdn_post.tcl``):

* Taps. Each tap place carries a VDD and a VSS tap at the die edge, 10 to
  15 um either side of it. The VSS tap is a TopMetal2 finger from the VSS
  strip to the edge through a gap in the VDD strip, 5 um clear on both
  sides, placed where the gap cuts no via (``taps.tcl``).
* Spokes. The strip next to the core and the outermost straps are VSS, and
  short TopMetal2 spokes join them every 40 um. VDD spokes run from the
  inner VDD strip to the outermost VDD strap through gaps cut in the VSS
  strip and strap, where no VSS via lies, 14 an edge (``spokes.tcl``).
* Underlay. TopMetal1 lies under every TopMetal2 edge strip, joined by
  TopVia2 arrays, and stops 2.5 um short of the other net's TopMetal1. It
  also keeps the VDD strip whole under the VSS tap gaps
  (``ring_underlay.tcl``).

Each step was first applied to the routed database of ef729dd and solved
again with the same power:

.. list-table::
   :header-rows: 1

   * - Grid on the layout of ef729dd
     - VDD worst (mV)
     - VSS worst (mV)
   * - As signed off
     - 15.40 (1.283%)
     - 14.46 (1.205%)
   * - Underlay
     - 13.81 (1.151%)
     - 13.22 (1.101%)
   * - Underlay and taps at the die edge
     - 13.79 (1.149%)
     - 13.93 (1.161%)
   * - Underlay, taps and VSS spokes
     - 13.79 (1.149%)
     - 9.23 (0.769%)
   * - Underlay, taps and spokes of both nets
     - 9.47 (0.789%)
     - 9.56 (0.797%)

The taps at the edge alone cost VSS 0.7 mV, since its current now enters
through an 11 um finger. The spokes give the current of both nets a direct
TopMetal2 path from the ring to the straps along the whole edge.

Result
------

The top was then rebuilt on the new grid. Sign-off's ``ir`` check on its
ECO'd layout at commit 71ab990 (a development run whose ``electrical``
check failed, which the ECO's electrical stage then addressed) gave::

    Net              : VDD
    Worstcase IR drop: 1.02e-02 V
    Percentage drop  : 0.85 %
    Net              : VSS
    Worstcase IR drop: 8.87e-03 V
    Percentage drop  : 0.74 %

at 170 mW, against 15.40 mV (1.28%) and 14.46 mV (1.20%) before. The same
run passed ``drc`` (the kit's deck, no waiver), ``lvs``, ``routing`` and
``grid``, and ``make top-tm2`` found no TopMetal2 pair under 5 um on its
floorplan. The release run's figures are in the README.
