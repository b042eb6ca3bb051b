flat-04: flat timing over lane-17 and top-28, not finished
==========================================================

``make flat-timing`` on the routed top of top-28 with four copies of the routed lane of lane-17. The parasitics of
both netlists were written, and the timing sessions, started beside the lane's ECO route, were killed for memory.
It was not started again before the machine was shut down, so flat timing stands on flat-03. A timing session of
the whole design does not fit beside a route on this machine, so the next run needs the machine otherwise idle.
