Montgomeryite-RPE
=================

Montgomeryite-RPE is the receive placement engine of the accelerator NIC, one instance for each
400G port. It places the payload of every message into accelerator memory at one 64-byte beat per
cycle at 1.1 GHz and signals each completed message on a semaphore bus.

The documents:

* `Specification <spec.rst>`_: the design, its clocking, floorplan, budgets and sizes
* `Interface specification <interface.rst>`_: what is seen at every port
* `Placement slice <slice.rst>`_, `Region table <region_table.rst>`_ and `Top level <top.rst>`_:
  the micro-architecture of each level
* `Models <models.rst>`_: the Murphi models and the Python reference model
* `Verification <verification.rst>`_: the testbench and its runs
* `Design review <design_review.rst>`_: the review table
* `Integration notes <integration.rst>`_: what the chip must provide and what it receives
* `Revision B <eco.rst>`_: the semaphore ECO on the routed top
