Slice: cell count against NUM_SOURCES
=====================================

The requirements estimate the slice at 21,000 cells and let ``NUM_SOURCES`` lie anywhere from 48 to 96, to come nearest that figure.
We synthesized the slice of commit 47b0d88 with ``TRACKED_SOURCES`` set to 56, 60 and 64 in a private export of the RTL, each in a build folder of its own:

.. code-block:: text

   make -f flow/flow.mk BUILD_DIR=build/ns56 RTL_DIR=/tmp/ns56/rtl build/ns56/rseq_slice/synth.v

================  ===================  ==============
``NUM_SOURCES``   cells after synthesis  against 21,000
================  ===================  ==============
56                20,887               -0.5%
60                22,242               +5.9%
64                22,591               +7.6%
================  ===================  ==============

The count does not fall evenly with the number of sources, because ABC maps the per-source logic differently at each size.
56 sources come nearest the estimate.
The committed design still tracks 64, since the testbench fixes its own source count at 64 and must first take it from the PARAMS register; the change of ``TRACKED_SOURCES`` follows that.
With 56 sources the tick stays at 64 cycles (``ceil(log2(56)) = 6``) and the buffer keeps its 512 slots.
