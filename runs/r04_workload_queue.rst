..
   ==========================================================================
   r04_workload_queue.rst : batch queue depth in the workload
   ==========================================================================

==================================
r04 Batch Queue Depth and Workload
==================================

The first workload runs with a working RTL delivered 80 Gb/s but lost 8
messages:

.. code-block:: text

   NOTE 31812.9 ns: port 0 counters: admission drops 0, batch queue drops 4, aborted frames 0
   NOTE 32221.7 ns: port 4 counters: admission drops 0, batch queue drops 4, aborted frames 0
   FIGURE ingress_gbps 80.000
   FIGURE lost_messages 8

A frame of sixty classic CAN messages spread over 16 channels closes a batch
on every channel before its verdict. Those closes are held, and the port's
queue of 16 entries reports full with two entries free, so two of them were
dropped. A trial at 24 entries showed a peak of 16 entries in use. The
queue was set to 20 entries.

.. table::

   ============  ==============  ===============  ===============
   Queue depth   ingress_gbps    lost_messages    pcie_write_gaps
   ============  ==============  ===============  ===============
   16            80.000          8                0
   20            80.000          0                0
   ============  ==============  ===============  ===============

With 20 entries all twelve bench runs pass (RTL 277ab63 and later).
