Fixed lane pins
===============

The lane's ports were placed by region constraints on the south edge, and
the io placer chose the order inside each region. A netlist change moved
them once under the top's spine. The pin script now gives every signal port
a position computed from its interface group and bit index, places it with
``place_pin`` and sets it FIRM before the io placer runs. The floorplan check
recomputes the same positions from the same rule (``flow/lane/pin_plan.tcl``)
and fails on any port off its position, edge or layer, or not fixed.

The first plan centred the control group in the free span between samples
and results. Its pins then lay a median 190 um from the first cell they
drive, against 56 um under the old placement, so the group was moved east,
next to the results:

.. list-table::
   :header-rows: 1

   * - Control group start
     - Median pin-to-cell distance
     - Setup at global route (func, slow)
   * - 748.80 um
     - 190 um
     - +0.137 ns
   * - 940.80 um
     - 21 um
     - +0.170 ns

Both runs were the lane flow through global route at four threads in a
work folder of its own, on the RTL of commit c1cf121. Global route had no
overflow on any layer. Against the earlier placement with the same global
route settings, the whole-die usage differs by under 0.01 on every layer,
and in the 21.6 um under the pins it is a few points higher under the
result group (Metal3 0.62 against 0.57, Metal4 0.41 against 0.30).

The check passes on the placed lane::

    pass  pin_plan: 143 of 143 ports at their planned place (south edge, Metal4, 1.92 um pitch, fixed)

and its fault case (``make check-floorplan-fault``), which slides one pin
three tracks along its edge besides turning a macro and moving a pin to the
north edge, ends::

    FAIL  pin_plan: bist_addr[1] (control): x 944.16 um on Metal4 at the south edge, FIRM; planned x 942.72 um on Metal4 at the south edge, FIRM
    FLOORPLAN FAIL (6)

The worst setup path of the placed lane at global route starts at
``in_valid``, the last pin of the sample group, about 450 um from the lane
root gate logic that it enables. It was left in the sample group, whose
order the spine needs, and it remains the lane's limiting path.
