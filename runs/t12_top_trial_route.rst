=============================================
Run t12: trial detailed route of the top
=============================================

``make top-route`` at eight threads on the clock tree database of run
t09, with the route stage of commit "Slice back end: port buffers, ...;
top route: gates released for repair" and these trial settings on the
command line: ``TOP_GRT_ITERATIONS=10``, ``TOP_ROUTE_MAX_OVERFLOW=1000000``
(detailed routing goes on over overflow), ``TOP_GRT_REPAIR=0`` (no repair
after global routing), ``TOP_DRT_END_ITER=20`` and stop limits of -30 ns.
Its purpose is a first routed layout of the top, however dirty, to show
where detailed routing meets the overflow; it is not the flow's result.

Two earlier starts with repair were stopped: one by RSZ-3006 on a scan
enable net ending on a kept clock gate (since fixed in the stage), one
because repair_design had repaired none of 61,484 nets after 12 minutes.
A start that kept the trunk's non-default rule went back to the first
congestion iteration after each set of ten, dropping the rule of one
net each time (GRT-0273), so a trial now drops every rule.

Global route after ten iterations::

    groute   SS  setup  wns   -502.9 ps  tns   -79065.5 ps
    groute   SS  hold   wns   -162.4 ps  tns   -10711.3 ps
    groute   FF  hold   wns   -275.4 ps  tns   -91668.3 ps
    groute   overflow 10141

Detailed routing's first pass took 34 minutes (18.0 GB at most) and
ended with 40,663 violations; the second pass was down to 26,105 at its
40% mark. The run was still in detailed routing when this record was
written, so it has no final marker count, final database or GDS. At
about half an hour a pass, its twenty passes would take some ten hours.
