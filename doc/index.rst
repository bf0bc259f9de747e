Receive link aggregator
=======================

The documents of the receive link aggregator (``rla``), a 1,024-channel
HDLC/PPP, Frame Relay and ATM receive terminator in ASAP7 at 850 MHz.

- `Specification <spec.html>`_: the design, its sizes, budgets, floorplan,
  model checking and open items.
- `Interface <interface.html>`_: what is seen at the ports and registers,
  with every rule the testbench checks.
- `Design review <design_review.html>`_: the faults found in the plan, their
  fixes and the test or run that covers each.
- `Integration notes <integration.html>`_: clocks, resets, port budgets,
  scan, the monitor keep-out, power and the hand-off views.
