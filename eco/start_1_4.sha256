# Final layout and netlist of release 1.4, from the recorded build of 30d90b4 (RTL of f570811), written by make chip-code-sums
# The GDS writer stamps the date into the library and cell headers, so the
# start is compared on the GDS with those dates zeroed.
9ef179238ef7ef9c0ad2795bc1de8ba40d23245cfc545c525e7d8e166d348daf def build/flow/6_final.def
183f94b01c8e68e506521c85e1c4c9607b5f64299ad0d95cf868a88bedde5b1a gds build/flow/6_final.gds
8622a749a2a3ca6fb0cc063ac38210e6f5f66d933fe2f2e4c32d6df2700db759 gds-content build/flow/6_final.gds
5b80e26aa83acb02ae3c1c356ba85549e300eb76f6c8c2d5bd85ba27a11e2387 netlist build/flow/6_final.v
