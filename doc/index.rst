===============
ZigzagHeron-NMA
===============

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5
DIMM buffer chip, in ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   design_review
