Runs
====

Each run that moves the design's figures has a record here. The outline is
taken from the first synthesis of the full RTL and stays fixed from RTL freeze
on.

=====  ================================  ==============================================================
run    record                            result
=====  ================================  ==============================================================
001    `001-first-synthesis.rst`_        39,771 cells, 7,103 um² of cells, die 125.280 x 248.400 um
002    `002-first-placement.rst`_        placed at 59% utilization, setup WNS +17.9 ps, TNS 0
=====  ================================  ==============================================================

.. _001-first-synthesis.rst: 001-first-synthesis.rst
.. _002-first-placement.rst: 002-first-placement.rst
