# Final layout of release 1.3 at 4a91242, written by make chip-code-sums
# The GDS writer stamps the date into the library and cell headers, so the
# start is compared on the GDS with those dates zeroed.
3104a0b924f00d13b854f1c5a3932ccec7abf95a431d83f49d28a6cfd4720e41 def build/flow/6_final.def
a19a5655e951ccf2115a90bdbdf7d01c8362845f79ff0dd90904c67b4de2795c gds build/flow/6_final.gds
9562c3c9573c510cecc46bbae71f175f66585e38bccfa4b41c7fdaf1daadd3e0 gds-content build/flow/6_final.gds
