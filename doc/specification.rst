.. ----------------------------------------------------------------------------
.. specification.rst: voxel collision checker prototype specification
.. ----------------------------------------------------------------------------

=======================================================
Voxel Collision Checker Prototype: Specification
=======================================================

.. include:: spec/design.rst
.. include:: spec/formats.rst
.. include:: spec/raster.rst
.. include:: spec/lane.rst
.. include:: spec/gather.rst
.. include:: spec/control.rst
.. include:: spec/host.rst
.. include:: spec/bridge.rst
.. include:: spec/trace.rst
.. include:: spec/sdram.rst
.. include:: spec/clocks.rst
.. include:: spec/wrappers.rst
.. include:: spec/rates.rst
.. include:: spec/models.rst
.. include:: spec/shell.rst
