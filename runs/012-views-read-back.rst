Run 012: the hand-off views read back as integration will
==========================================================

Chip integration times the block from its LEF abstract and its Liberty
views. ``make view-check`` places the block from its LEF in a small context
of our own, times it from each Liberty view with the functional clocks,
uncertainties, port budgets, driver (``BUFx2_ASAP7_75t_L``) and load
(5 fF), and compares every port's worst setup and hold slack with the
block's own timing of the routed layout at SS and FF (``tests/context/``).
The block's budgets count from the clock arrival at a reference register,
so the context moves each budget by that register's arrival, as a chip tree
balanced to the block's mean insertion would. This is not a sign-off check;
it shows whether the views carry the block's timing.

First comparison
----------------

The first views (``write_timing_model`` at each corner) were optimistic at
every timed port: by 7 to 46 ps at SS and 3 to 28 ps at FF. At FF the link
inputs had 8.6 ps of hold in the block and 20.4 ps in the view. A second
run with the block's derates set to 1.0 brought the ray, brick and
``smp_ready`` inputs within 4.5 ps at SS and 1.6 ps at FF. The model writer
of OpenSTA sets the OCV derates aside while it times the block, so its arcs
are nominal.

Fix
---

``flow/views.tcl`` now times every port of the block with and without the
derates in the session that writes the view, and adds the difference to
the arcs: an input's setup and hold constraints grow by the slack that the
derates take, and an output's delay table by the delay that they add. The
budgets of that session count from the clock pins, so that the derate of
the reference register's clock stays out of the share. A clock-to-output
arc holds one delay, the late one; the view names the early derate of the
cell that gives the block's early output arrivals (0.8386 at SS, 0.8440 at
FF, the smallest ratio over all outputs), and the integration notes ask
the chip to apply it. A first try with the budgets still on the reference
register made the inputs 8 ps pessimistic at FF, the derate of the
reference clock counted twice.

Result
------

``make view-check`` on the views of the run 010 layout, tolerance 8 ps,
ends with PASS at both corners. Context minus block, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ray and brick inputs (262)
     - +3.1
     - -1.7
     - +1.7
     - -0.5
   * - ``smp_ready``
     - +5.6
     - -1.1
     - +2.1
     - -0.8
   * - AHB inputs (22 timed)
     - -2.3
     - +7.7
     - -0.6
     - +2.8
   * - link outputs (67 timed)
     - -13.9
     - -14.8
     - -5.9
     - -8.4
   * - AHB outputs (35)
     - -7.6
     - +6.8
     - -3.6
     - +3.8
   * - scan ports (32 timed)
     - -14.2
     - +7.5
     - -6.1
     - -2.9

Each figure is the difference of largest size in the group. The block's
worst slacks in the same tables are the sign-off's: link inputs +333.7 /
+38.1 ps at SS and +456.0 / +8.6 ps at FF, for example.

What is left
------------

- The views were timed without drivers, so the clock insertion inside the
  arcs assumes a sharp edge at ``hclk``, whose pin (4.95 fF) the BUFx2
  drives slowly in the block's sign-off. The context is up to 7.7 ps
  optimistic on the ``hclk`` ports at SS, 3.8 ps at FF.
- The early derate of the outputs is the smallest ratio over all of them,
  so the context is pessimistic for hold at most outputs, by up to 14.8 ps.
- The block's output budgets count from a reference register whose clock
  path it shares with the launching register, so the derate of the shared
  part cancels there; the view's arc carries it in full, and the context is
  pessimistic for setup at the outputs, by up to 14.2 ps.
- The resets are bounded inside the block by a maximum delay from the port
  that ignores clock latency, which no clock arc can carry: their arcs hold
  the latency, and are 43 ps (SS) and 28 ps (FF) looser than the block. The
  integration notes ask for the same maximum delay at the chip.
- Ports untimed on both sides: the clocks, the supplies, ``scan_en`` and
  ``scan_mode`` (case analysis), ``smp_data[63:62]`` (constant) and the
  AHB inputs that no register reads.

The check was seen to fail on a bad input: a copy of the SS view with the
setup constraint of ``ray_valid`` raised by 20 ps::

    setup  link inputs     262    262        333.7          335.9         8.6  ray_valid (-8.6)
    FAIL: 1 port checks out of tolerance or timed on one side only
      SS setup ray_valid: block 351.14, context 342.59 ps

Not checked: the TT corner, the shift mode (handed over as budgets), and
the context's own wires, which have no parasitics.
