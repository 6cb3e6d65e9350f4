Run 002: the kit's decks on the first routed layout
===================================================

The first routed layout (four peak lanes, flow of commit b9250d3, 46,670 cells) was put
through the sign-off command's ``drc`` and ``lvs`` checks alone, with the kit's extra DRC
rules included (``signoff run signoff/plumbago.toml --only drc,lvs``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - drc
     - 862 KLayout rules, main and extra, no marker; GDS equal to the database
     - 4139 s
   * - lvs
     - 199,691 instances, 57,084 nets and 335 ports compared; 0 opens, shorts, port or
       device faults
     - 936 s

Both checks failed only on their pending rows, under which nothing failed, and the rows
were removed. The extra rules took most of the 69 minutes, on one core each. Over 10,000
cells the sign-off command leaves them out at a release, so the configuration now sets
``[decks] extra_rules = false`` and later runs check the main deck only. The layout has
changed since (two lanes, 180 um channels); run 008 checks the extra rules on the
signed-off GDS. Density rules were not run.
