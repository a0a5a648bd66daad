=====================
ll_port Documentation
=====================

ll_port is the link layer of one socket port of a multi-socket server node
controller, a flat ASAP7 block at 1.0 GHz. Its documents are the following:

* `Specification <spec.rst>`_, the design with its clocking, protocol,
  floorplan and verification plan.
* `Interface specification <interface.rst>`_, the ports, their timing and
  reset behaviour, and the register map.
* `Integration notes <integration.rst>`_, what the top level must provide.
* `Design review <design_review.rst>`_, the findings of the plan's reviews and
  of the protocol models, and the runs that cover them.
* `Releases <releases.rst>`_, each release's design, figures, pictures,
  sign-off and make targets.
