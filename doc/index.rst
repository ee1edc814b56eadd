Agnel-ED
========

Agnel-ED is the pattern-locked error detector and analyzer of a four-channel bit-error-ratio tester, built in IHP
SG13G2 at 133 MHz. It checks four lanes of 32-bit words against PRBS or stored user patterns, keeps error statistics
and histograms per lane, histograms errored symbols per RS(544,514) codeword across the lanes, and logs error events.

.. toctree::
   :maxdepth: 2

   specification
   clocking
   floorplan
   interface
   integration
   design_review
