One-turn feedback image interface
=================================

This document gives what you see at the ports and registers of the image:
every top-level port with its pin, bank and I/O standard, the register map
with the post-mortem capture registers, the revolution link word and the
host packets, and the ordering and replay rules of the host protocol.
Wherever two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free. The processing inside the image is
in the specification.

.. include:: spec/pins.rst

.. include:: spec/link.rst

.. include:: spec/registers.rst

Loop response measurement
=========================

The registers of the response unit are part of block 1. The response
section of the specification explains the measurement.

.. include:: spec/response.rst
   :start-after: The interface document includes the response registers from here.
   :end-before: .. The interface document includes the response registers up to here.

.. include:: spec/ethernet.rst
   :start-after: includes the capture access section from here.
   :end-before: .. The interface document includes the capture access section up to here.

.. include:: spec/host_protocol.rst
