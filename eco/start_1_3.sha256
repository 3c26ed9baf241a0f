# Final layout of release 1.3 at a90b73a, written by make chip-code-sums
# The GDS writer stamps the date into the library and cell headers, so the
# start is compared on the GDS with those dates zeroed.
d777a1dc65a29d64795baffa6335235539c1d59d00bb2533472bd395aa2c3d72 def build/flow/6_final.def
47f5ff0459bc7a94a4e77ded5cfd0c4133eeb1e419a4f57827432bd03666d5f0 gds build/flow/6_final.gds
128454f5d7c6babdb4321e64857d081cabbbaca0946982aaee7702882e48e386 gds-content build/flow/6_final.gds
