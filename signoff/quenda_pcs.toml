include = "signoff/quenda_pcs.limits.toml"
design = "designs/quenda_pcs.json"
patience = 4

[vars]
tile_views = "build/pcs_tile/views"

[files]
synth = "build/quenda_pcs/synth/quenda_pcs.v"
def = "build/quenda_pcs/final_eco.def"
gds = "build/quenda_pcs/final.gds"

# bump feed points, as flow/top_pdn.tcl writes them to build/quenda_pcs/power_sources.toml;
# make check-power-sources compares the two
[power]
sources.VDD = [["M9", 13.100, 8.000], ["M9", 13.100, 14.000], ["M9", 8.300, 8.000], ["M9", 8.300, 14.000], ["M9", 3.500, 8.000], ["M9", 3.500, 14.000], ["M9", 113.900, 8.000], ["M9", 113.900, 14.000], ["M9", 109.100, 8.000], ["M9", 109.100, 14.000], ["M9", 104.300, 8.000], ["M9", 104.300, 14.000], ["M9", 214.700, 8.000], ["M9", 214.700, 14.000], ["M9", 209.900, 8.000], ["M9", 209.900, 14.000], ["M9", 205.100, 8.000], ["M9", 205.100, 14.000], ["M9", 315.500, 8.000], ["M9", 315.500, 14.000], ["M9", 310.700, 8.000], ["M9", 310.700, 14.000], ["M9", 305.900, 8.000], ["M9", 305.900, 14.000], ["M9", 416.300, 8.000], ["M9", 416.300, 14.000], ["M9", 411.500, 8.000], ["M9", 411.500, 14.000], ["M9", 406.700, 8.000], ["M9", 406.700, 14.000], ["M9", 401.900, 8.000], ["M9", 401.900, 14.000], ["M9", 517.100, 8.000], ["M9", 517.100, 14.000], ["M9", 512.300, 8.000], ["M9", 512.300, 14.000], ["M9", 507.500, 8.000], ["M9", 507.500, 14.000], ["M9", 502.700, 8.000], ["M9", 502.700, 14.000], ["M9", 617.900, 8.000], ["M9", 617.900, 14.000], ["M9", 613.100, 8.000], ["M9", 613.100, 14.000], ["M9", 608.300, 8.000], ["M9", 608.300, 14.000], ["M9", 603.500, 8.000], ["M9", 603.500, 14.000], ["M9", 713.900, 8.000], ["M9", 713.900, 14.000], ["M9", 709.100, 8.000], ["M9", 709.100, 14.000], ["M9", 704.300, 8.000], ["M9", 704.300, 14.000], ["M9", 65.900, 51.246], ["M9", 65.900, 57.246], ["M9", 65.900, 63.246], ["M9", 61.100, 51.246], ["M9", 61.100, 57.246], ["M9", 61.100, 63.246], ["M9", 56.300, 51.246], ["M9", 56.300, 57.246], ["M9", 56.300, 63.246], ["M9", 51.500, 51.246], ["M9", 51.500, 57.246], ["M9", 51.500, 63.246], ["M9", 161.900, 51.246], ["M9", 161.900, 57.246], ["M9", 161.900, 63.246], ["M9", 157.100, 51.246], ["M9", 157.100, 57.246], ["M9", 157.100, 63.246], ["M9", 152.300, 51.246], ["M9", 152.300, 57.246], ["M9", 152.300, 63.246], ["M9", 262.700, 51.246], ["M9", 262.700, 57.246], ["M9", 262.700, 63.246], ["M9", 257.900, 51.246], ["M9", 257.900, 57.246], ["M9", 257.900, 63.246], ["M9", 253.100, 51.246], ["M9", 253.100, 57.246], ["M9", 253.100, 63.246], ["M9", 363.500, 51.246], ["M9", 363.500, 57.246], ["M9", 363.500, 63.246], ["M9", 358.700, 51.246], ["M9", 358.700, 57.246], ["M9", 358.700, 63.246], ["M9", 353.900, 51.246], ["M9", 353.900, 57.246], ["M9", 353.900, 63.246], ["M9", 464.300, 51.246], ["M9", 464.300, 57.246], ["M9", 464.300, 63.246], ["M9", 459.500, 51.246], ["M9", 459.500, 57.246], ["M9", 459.500, 63.246], ["M9", 454.700, 51.246], ["M9", 454.700, 57.246], ["M9", 454.700, 63.246], ["M9", 565.100, 51.246], ["M9", 565.100, 57.246], ["M9", 565.100, 63.246], ["M9", 560.300, 51.246], ["M9", 560.300, 57.246], ["M9", 560.300, 63.246], ["M9", 555.500, 51.246], ["M9", 555.500, 57.246], ["M9", 555.500, 63.246], ["M9", 665.900, 51.246], ["M9", 665.900, 57.246], ["M9", 665.900, 63.246], ["M9", 661.100, 51.246], ["M9", 661.100, 57.246], ["M9", 661.100, 63.246], ["M9", 656.300, 51.246], ["M9", 656.300, 57.246], ["M9", 656.300, 63.246], ["M9", 13.100, 100.491], ["M9", 13.100, 106.491], ["M9", 13.100, 112.491], ["M9", 8.300, 100.491], ["M9", 8.300, 106.491], ["M9", 8.300, 112.491], ["M9", 3.500, 100.491], ["M9", 3.500, 106.491], ["M9", 3.500, 112.491], ["M9", 113.900, 100.491], ["M9", 113.900, 106.491], ["M9", 113.900, 112.491], ["M9", 109.100, 100.491], ["M9", 109.100, 106.491], ["M9", 109.100, 112.491], ["M9", 104.300, 100.491], ["M9", 104.300, 106.491], ["M9", 104.300, 112.491], ["M9", 214.700, 100.491], ["M9", 214.700, 106.491], ["M9", 214.700, 112.491], ["M9", 209.900, 100.491], ["M9", 209.900, 106.491], ["M9", 209.900, 112.491], ["M9", 205.100, 100.491], ["M9", 205.100, 106.491], ["M9", 205.100, 112.491], ["M9", 315.500, 100.491], ["M9", 315.500, 106.491], ["M9", 315.500, 112.491], ["M9", 310.700, 100.491], ["M9", 310.700, 106.491], ["M9", 310.700, 112.491], ["M9", 305.900, 100.491], ["M9", 305.900, 106.491], ["M9", 305.900, 112.491], ["M9", 416.300, 100.491], ["M9", 416.300, 106.491], ["M9", 416.300, 112.491], ["M9", 411.500, 100.491], ["M9", 411.500, 106.491], ["M9", 411.500, 112.491], ["M9", 406.700, 100.491], ["M9", 406.700, 106.491], ["M9", 406.700, 112.491], ["M9", 401.900, 100.491], ["M9", 401.900, 106.491], ["M9", 401.900, 112.491], ["M9", 517.100, 100.491], ["M9", 517.100, 106.491], ["M9", 517.100, 112.491], ["M9", 512.300, 100.491], ["M9", 512.300, 106.491], ["M9", 512.300, 112.491], ["M9", 507.500, 100.491], ["M9", 507.500, 106.491], ["M9", 507.500, 112.491], ["M9", 502.700, 100.491], ["M9", 502.700, 106.491], ["M9", 502.700, 112.491], ["M9", 617.900, 100.491], ["M9", 617.900, 106.491], ["M9", 617.900, 112.491], ["M9", 613.100, 100.491], ["M9", 613.100, 106.491], ["M9", 613.100, 112.491], ["M9", 608.300, 100.491], ["M9", 608.300, 106.491], ["M9", 608.300, 112.491], ["M9", 603.500, 100.491], ["M9", 603.500, 106.491], ["M9", 603.500, 112.491], ["M9", 713.900, 100.491], ["M9", 713.900, 106.491], ["M9", 713.900, 112.491], ["M9", 709.100, 100.491], ["M9", 709.100, 106.491], ["M9", 709.100, 112.491], ["M9", 704.300, 100.491], ["M9", 704.300, 106.491], ["M9", 704.300, 112.491], ["M9", 65.900, 149.737], ["M9", 65.900, 155.737], ["M9", 65.900, 161.737], ["M9", 61.100, 149.737], ["M9", 61.100, 155.737], ["M9", 61.100, 161.737], ["M9", 56.300, 149.737], ["M9", 56.300, 155.737], ["M9", 56.300, 161.737], ["M9", 51.500, 149.737], ["M9", 51.500, 155.737], ["M9", 51.500, 161.737], ["M9", 161.900, 149.737], ["M9", 161.900, 155.737], ["M9", 161.900, 161.737], ["M9", 157.100, 149.737], ["M9", 157.100, 155.737], ["M9", 157.100, 161.737], ["M9", 152.300, 149.737], ["M9", 152.300, 155.737], ["M9", 152.300, 161.737], ["M9", 262.700, 149.737], ["M9", 262.700, 155.737], ["M9", 262.700, 161.737], ["M9", 257.900, 149.737], ["M9", 257.900, 155.737], ["M9", 257.900, 161.737], ["M9", 253.100, 149.737], ["M9", 253.100, 155.737], ["M9", 253.100, 161.737], ["M9", 363.500, 149.737], ["M9", 363.500, 155.737], ["M9", 363.500, 161.737], ["M9", 358.700, 149.737], ["M9", 358.700, 155.737], ["M9", 358.700, 161.737], ["M9", 353.900, 149.737], ["M9", 353.900, 155.737], ["M9", 353.900, 161.737], ["M9", 464.300, 149.737], ["M9", 464.300, 155.737], ["M9", 464.300, 161.737], ["M9", 459.500, 149.737], ["M9", 459.500, 155.737], ["M9", 459.500, 161.737], ["M9", 454.700, 149.737], ["M9", 454.700, 155.737], ["M9", 454.700, 161.737], ["M9", 565.100, 149.737], ["M9", 565.100, 155.737], ["M9", 565.100, 161.737], ["M9", 560.300, 149.737], ["M9", 560.300, 155.737], ["M9", 560.300, 161.737], ["M9", 555.500, 149.737], ["M9", 555.500, 155.737], ["M9", 555.500, 161.737], ["M9", 665.900, 149.737], ["M9", 665.900, 155.737], ["M9", 665.900, 161.737], ["M9", 661.100, 149.737], ["M9", 661.100, 155.737], ["M9", 661.100, 161.737], ["M9", 656.300, 149.737], ["M9", 656.300, 155.737], ["M9", 656.300, 161.737], ["M9", 13.100, 198.983], ["M9", 13.100, 204.983], ["M9", 13.100, 210.983], ["M9", 8.300, 198.983], ["M9", 8.300, 204.983], ["M9", 8.300, 210.983], ["M9", 3.500, 198.983], ["M9", 3.500, 204.983], ["M9", 3.500, 210.983], ["M9", 113.900, 198.983], ["M9", 113.900, 204.983], ["M9", 113.900, 210.983], ["M9", 109.100, 198.983], ["M9", 109.100, 204.983], ["M9", 109.100, 210.983], ["M9", 104.300, 198.983], ["M9", 104.300, 204.983], ["M9", 104.300, 210.983], ["M9", 214.700, 198.983], ["M9", 214.700, 204.983], ["M9", 214.700, 210.983], ["M9", 209.900, 198.983], ["M9", 209.900, 204.983], ["M9", 209.900, 210.983], ["M9", 205.100, 198.983], ["M9", 205.100, 204.983], ["M9", 205.100, 210.983], ["M9", 315.500, 198.983], ["M9", 315.500, 204.983], ["M9", 315.500, 210.983], ["M9", 310.700, 198.983], ["M9", 310.700, 204.983], ["M9", 310.700, 210.983], ["M9", 305.900, 198.983], ["M9", 305.900, 204.983], ["M9", 305.900, 210.983], ["M9", 416.300, 198.983], ["M9", 416.300, 204.983], ["M9", 416.300, 210.983], ["M9", 411.500, 198.983], ["M9", 411.500, 204.983], ["M9", 411.500, 210.983], ["M9", 406.700, 198.983], ["M9", 406.700, 204.983], ["M9", 406.700, 210.983], ["M9", 401.900, 198.983], ["M9", 401.900, 204.983], ["M9", 401.900, 210.983], ["M9", 517.100, 198.983], ["M9", 517.100, 204.983], ["M9", 517.100, 210.983], ["M9", 512.300, 198.983], ["M9", 512.300, 204.983], ["M9", 512.300, 210.983], ["M9", 507.500, 198.983], ["M9", 507.500, 204.983], ["M9", 507.500, 210.983], ["M9", 502.700, 198.983], ["M9", 502.700, 204.983], ["M9", 502.700, 210.983], ["M9", 617.900, 198.983], ["M9", 617.900, 204.983], ["M9", 617.900, 210.983], ["M9", 613.100, 198.983], ["M9", 613.100, 204.983], ["M9", 613.100, 210.983], ["M9", 608.300, 198.983], ["M9", 608.300, 204.983], ["M9", 608.300, 210.983], ["M9", 603.500, 198.983], ["M9", 603.500, 204.983], ["M9", 603.500, 210.983], ["M9", 713.900, 198.983], ["M9", 713.900, 204.983], ["M9", 713.900, 210.983], ["M9", 709.100, 198.983], ["M9", 709.100, 204.983], ["M9", 709.100, 210.983], ["M9", 704.300, 198.983], ["M9", 704.300, 204.983], ["M9", 704.300, 210.983], ["M9", 65.900, 248.229], ["M9", 65.900, 254.229], ["M9", 65.900, 260.229], ["M9", 61.100, 248.229], ["M9", 61.100, 254.229], ["M9", 61.100, 260.229], ["M9", 56.300, 248.229], ["M9", 56.300, 254.229], ["M9", 56.300, 260.229], ["M9", 51.500, 248.229], ["M9", 51.500, 254.229], ["M9", 51.500, 260.229], ["M9", 161.900, 248.229], ["M9", 161.900, 254.229], ["M9", 161.900, 260.229], ["M9", 157.100, 248.229], ["M9", 157.100, 254.229], ["M9", 157.100, 260.229], ["M9", 152.300, 248.229], ["M9", 152.300, 254.229], ["M9", 152.300, 260.229], ["M9", 262.700, 248.229], ["M9", 262.700, 254.229], ["M9", 262.700, 260.229], ["M9", 257.900, 248.229], ["M9", 257.900, 254.229], ["M9", 257.900, 260.229], ["M9", 253.100, 248.229], ["M9", 253.100, 254.229], ["M9", 253.100, 260.229], ["M9", 363.500, 248.229], ["M9", 363.500, 254.229], ["M9", 363.500, 260.229], ["M9", 358.700, 248.229], ["M9", 358.700, 254.229], ["M9", 358.700, 260.229], ["M9", 353.900, 248.229], ["M9", 353.900, 254.229], ["M9", 353.900, 260.229], ["M9", 464.300, 248.229], ["M9", 464.300, 254.229], ["M9", 464.300, 260.229], ["M9", 459.500, 248.229], ["M9", 459.500, 254.229], ["M9", 459.500, 260.229], ["M9", 454.700, 248.229], ["M9", 454.700, 254.229], ["M9", 454.700, 260.229], ["M9", 565.100, 248.229], ["M9", 565.100, 254.229], ["M9", 565.100, 260.229], ["M9", 560.300, 248.229], ["M9", 560.300, 254.229], ["M9", 560.300, 260.229], ["M9", 555.500, 248.229], ["M9", 555.500, 254.229], ["M9", 555.500, 260.229], ["M9", 665.900, 248.229], ["M9", 665.900, 254.229], ["M9", 665.900, 260.229], ["M9", 661.100, 248.229], ["M9", 661.100, 254.229], ["M9", 661.100, 260.229], ["M9", 656.300, 248.229], ["M9", 656.300, 254.229], ["M9", 656.300, 260.229], ["M9", 13.100, 297.474], ["M9", 13.100, 303.474], ["M9", 13.100, 309.474], ["M9", 8.300, 297.474], ["M9", 8.300, 303.474], ["M9", 8.300, 309.474], ["M9", 3.500, 297.474], ["M9", 3.500, 303.474], ["M9", 3.500, 309.474], ["M9", 113.900, 297.474], ["M9", 113.900, 303.474], ["M9", 113.900, 309.474], ["M9", 109.100, 297.474], ["M9", 109.100, 303.474], ["M9", 109.100, 309.474], ["M9", 104.300, 297.474], ["M9", 104.300, 303.474], ["M9", 104.300, 309.474], ["M9", 214.700, 297.474], ["M9", 214.700, 303.474], ["M9", 214.700, 309.474], ["M9", 209.900, 297.474], ["M9", 209.900, 303.474], ["M9", 209.900, 309.474], ["M9", 205.100, 297.474], ["M9", 205.100, 303.474], ["M9", 205.100, 309.474], ["M9", 315.500, 297.474], ["M9", 315.500, 303.474], ["M9", 315.500, 309.474], ["M9", 310.700, 297.474], ["M9", 310.700, 303.474], ["M9", 310.700, 309.474], ["M9", 305.900, 297.474], ["M9", 305.900, 303.474], ["M9", 305.900, 309.474], ["M9", 416.300, 297.474], ["M9", 416.300, 303.474], ["M9", 416.300, 309.474], ["M9", 411.500, 297.474], ["M9", 411.500, 303.474], ["M9", 411.500, 309.474], ["M9", 406.700, 297.474], ["M9", 406.700, 303.474], ["M9", 406.700, 309.474], ["M9", 401.900, 297.474], ["M9", 401.900, 303.474], ["M9", 401.900, 309.474], ["M9", 517.100, 297.474], ["M9", 517.100, 303.474], ["M9", 517.100, 309.474], ["M9", 512.300, 297.474], ["M9", 512.300, 303.474], ["M9", 512.300, 309.474], ["M9", 507.500, 297.474], ["M9", 507.500, 303.474], ["M9", 507.500, 309.474], ["M9", 502.700, 297.474], ["M9", 502.700, 303.474], ["M9", 502.700, 309.474], ["M9", 617.900, 297.474], ["M9", 617.900, 303.474], ["M9", 617.900, 309.474], ["M9", 613.100, 297.474], ["M9", 613.100, 303.474], ["M9", 613.100, 309.474], ["M9", 608.300, 297.474], ["M9", 608.300, 303.474], ["M9", 608.300, 309.474], ["M9", 603.500, 297.474], ["M9", 603.500, 303.474], ["M9", 603.500, 309.474], ["M9", 713.900, 297.474], ["M9", 713.900, 303.474], ["M9", 713.900, 309.474], ["M9", 709.100, 297.474], ["M9", 709.100, 303.474], ["M9", 709.100, 309.474], ["M9", 704.300, 297.474], ["M9", 704.300, 303.474], ["M9", 704.300, 309.474], ["M9", 65.900, 346.720], ["M9", 65.900, 352.720], ["M9", 65.900, 358.720], ["M9", 61.100, 346.720], ["M9", 61.100, 352.720], ["M9", 61.100, 358.720], ["M9", 56.300, 346.720], ["M9", 56.300, 352.720], ["M9", 56.300, 358.720], ["M9", 51.500, 346.720], ["M9", 51.500, 352.720], ["M9", 51.500, 358.720], ["M9", 161.900, 346.720], ["M9", 161.900, 352.720], ["M9", 161.900, 358.720], ["M9", 157.100, 346.720], ["M9", 157.100, 352.720], ["M9", 157.100, 358.720], ["M9", 152.300, 346.720], ["M9", 152.300, 352.720], ["M9", 152.300, 358.720], ["M9", 262.700, 346.720], ["M9", 262.700, 352.720], ["M9", 262.700, 358.720], ["M9", 257.900, 346.720], ["M9", 257.900, 352.720], ["M9", 257.900, 358.720], ["M9", 253.100, 346.720], ["M9", 253.100, 352.720], ["M9", 253.100, 358.720], ["M9", 363.500, 346.720], ["M9", 363.500, 352.720], ["M9", 363.500, 358.720], ["M9", 358.700, 346.720], ["M9", 358.700, 352.720], ["M9", 358.700, 358.720], ["M9", 353.900, 346.720], ["M9", 353.900, 352.720], ["M9", 353.900, 358.720], ["M9", 464.300, 346.720], ["M9", 464.300, 352.720], ["M9", 464.300, 358.720], ["M9", 459.500, 346.720], ["M9", 459.500, 352.720], ["M9", 459.500, 358.720], ["M9", 454.700, 346.720], ["M9", 454.700, 352.720], ["M9", 454.700, 358.720], ["M9", 565.100, 346.720], ["M9", 565.100, 352.720], ["M9", 565.100, 358.720], ["M9", 560.300, 346.720], ["M9", 560.300, 352.720], ["M9", 560.300, 358.720], ["M9", 555.500, 346.720], ["M9", 555.500, 352.720], ["M9", 555.500, 358.720], ["M9", 665.900, 346.720], ["M9", 665.900, 352.720], ["M9", 665.900, 358.720], ["M9", 661.100, 346.720], ["M9", 661.100, 352.720], ["M9", 661.100, 358.720], ["M9", 656.300, 346.720], ["M9", 656.300, 352.720], ["M9", 656.300, 358.720]]
sources.VSS = [["M9", 63.500, 2.000], ["M9", 63.500, 8.000], ["M9", 63.500, 14.000], ["M9", 58.700, 2.000], ["M9", 58.700, 8.000], ["M9", 58.700, 14.000], ["M9", 53.900, 2.000], ["M9", 53.900, 8.000], ["M9", 53.900, 14.000], ["M9", 164.300, 2.000], ["M9", 164.300, 8.000], ["M9", 164.300, 14.000], ["M9", 159.500, 2.000], ["M9", 159.500, 8.000], ["M9", 159.500, 14.000], ["M9", 154.700, 2.000], ["M9", 154.700, 8.000], ["M9", 154.700, 14.000], ["M9", 265.100, 2.000], ["M9", 265.100, 8.000], ["M9", 265.100, 14.000], ["M9", 260.300, 2.000], ["M9", 260.300, 8.000], ["M9", 260.300, 14.000], ["M9", 255.500, 2.000], ["M9", 255.500, 8.000], ["M9", 255.500, 14.000], ["M9", 365.900, 2.000], ["M9", 365.900, 8.000], ["M9", 365.900, 14.000], ["M9", 361.100, 2.000], ["M9", 361.100, 8.000], ["M9", 361.100, 14.000], ["M9", 356.300, 2.000], ["M9", 356.300, 8.000], ["M9", 356.300, 14.000], ["M9", 351.500, 2.000], ["M9", 351.500, 8.000], ["M9", 351.500, 14.000], ["M9", 466.700, 2.000], ["M9", 466.700, 8.000], ["M9", 466.700, 14.000], ["M9", 461.900, 2.000], ["M9", 461.900, 8.000], ["M9", 461.900, 14.000], ["M9", 457.100, 2.000], ["M9", 457.100, 8.000], ["M9", 457.100, 14.000], ["M9", 452.300, 2.000], ["M9", 452.300, 8.000], ["M9", 452.300, 14.000], ["M9", 567.500, 2.000], ["M9", 567.500, 8.000], ["M9", 567.500, 14.000], ["M9", 562.700, 2.000], ["M9", 562.700, 8.000], ["M9", 562.700, 14.000], ["M9", 557.900, 2.000], ["M9", 557.900, 8.000], ["M9", 557.900, 14.000], ["M9", 553.100, 2.000], ["M9", 553.100, 8.000], ["M9", 553.100, 14.000], ["M9", 668.300, 2.000], ["M9", 668.300, 8.000], ["M9", 668.300, 14.000], ["M9", 663.500, 2.000], ["M9", 663.500, 8.000], ["M9", 663.500, 14.000], ["M9", 658.700, 2.000], ["M9", 658.700, 8.000], ["M9", 658.700, 14.000], ["M9", 653.900, 2.000], ["M9", 653.900, 8.000], ["M9", 653.900, 14.000], ["M9", 15.500, 51.246], ["M9", 15.500, 57.246], ["M9", 15.500, 63.246], ["M9", 10.700, 51.246], ["M9", 10.700, 57.246], ["M9", 10.700, 63.246], ["M9", 5.900, 51.246], ["M9", 5.900, 57.246], ["M9", 5.900, 63.246], ["M9", 1.100, 51.246], ["M9", 1.100, 57.246], ["M9", 1.100, 63.246], ["M9", 116.300, 51.246], ["M9", 116.300, 57.246], ["M9", 116.300, 63.246], ["M9", 111.500, 51.246], ["M9", 111.500, 57.246], ["M9", 111.500, 63.246], ["M9", 106.700, 51.246], ["M9", 106.700, 57.246], ["M9", 106.700, 63.246], ["M9", 101.900, 51.246], ["M9", 101.900, 57.246], ["M9", 101.900, 63.246], ["M9", 212.300, 51.246], ["M9", 212.300, 57.246], ["M9", 212.300, 63.246], ["M9", 207.500, 51.246], ["M9", 207.500, 57.246], ["M9", 207.500, 63.246], ["M9", 202.700, 51.246], ["M9", 202.700, 57.246], ["M9", 202.700, 63.246], ["M9", 313.100, 51.246], ["M9", 313.100, 57.246], ["M9", 313.100, 63.246], ["M9", 308.300, 51.246], ["M9", 308.300, 57.246], ["M9", 308.300, 63.246], ["M9", 303.500, 51.246], ["M9", 303.500, 57.246], ["M9", 303.500, 63.246], ["M9", 413.900, 51.246], ["M9", 413.900, 57.246], ["M9", 413.900, 63.246], ["M9", 409.100, 51.246], ["M9", 409.100, 57.246], ["M9", 409.100, 63.246], ["M9", 404.300, 51.246], ["M9", 404.300, 57.246], ["M9", 404.300, 63.246], ["M9", 514.700, 51.246], ["M9", 514.700, 57.246], ["M9", 514.700, 63.246], ["M9", 509.900, 51.246], ["M9", 509.900, 57.246], ["M9", 509.900, 63.246], ["M9", 505.100, 51.246], ["M9", 505.100, 57.246], ["M9", 505.100, 63.246], ["M9", 615.500, 51.246], ["M9", 615.500, 57.246], ["M9", 615.500, 63.246], ["M9", 610.700, 51.246], ["M9", 610.700, 57.246], ["M9", 610.700, 63.246], ["M9", 605.900, 51.246], ["M9", 605.900, 57.246], ["M9", 605.900, 63.246], ["M9", 716.300, 51.246], ["M9", 716.300, 57.246], ["M9", 716.300, 63.246], ["M9", 711.500, 51.246], ["M9", 711.500, 57.246], ["M9", 711.500, 63.246], ["M9", 706.700, 51.246], ["M9", 706.700, 57.246], ["M9", 706.700, 63.246], ["M9", 63.500, 100.491], ["M9", 63.500, 106.491], ["M9", 63.500, 112.491], ["M9", 58.700, 100.491], ["M9", 58.700, 106.491], ["M9", 58.700, 112.491], ["M9", 53.900, 100.491], ["M9", 53.900, 106.491], ["M9", 53.900, 112.491], ["M9", 164.300, 100.491], ["M9", 164.300, 106.491], ["M9", 164.300, 112.491], ["M9", 159.500, 100.491], ["M9", 159.500, 106.491], ["M9", 159.500, 112.491], ["M9", 154.700, 100.491], ["M9", 154.700, 106.491], ["M9", 154.700, 112.491], ["M9", 265.100, 100.491], ["M9", 265.100, 106.491], ["M9", 265.100, 112.491], ["M9", 260.300, 100.491], ["M9", 260.300, 106.491], ["M9", 260.300, 112.491], ["M9", 255.500, 100.491], ["M9", 255.500, 106.491], ["M9", 255.500, 112.491], ["M9", 365.900, 100.491], ["M9", 365.900, 106.491], ["M9", 365.900, 112.491], ["M9", 361.100, 100.491], ["M9", 361.100, 106.491], ["M9", 361.100, 112.491], ["M9", 356.300, 100.491], ["M9", 356.300, 106.491], ["M9", 356.300, 112.491], ["M9", 351.500, 100.491], ["M9", 351.500, 106.491], ["M9", 351.500, 112.491], ["M9", 466.700, 100.491], ["M9", 466.700, 106.491], ["M9", 466.700, 112.491], ["M9", 461.900, 100.491], ["M9", 461.900, 106.491], ["M9", 461.900, 112.491], ["M9", 457.100, 100.491], ["M9", 457.100, 106.491], ["M9", 457.100, 112.491], ["M9", 452.300, 100.491], ["M9", 452.300, 106.491], ["M9", 452.300, 112.491], ["M9", 567.500, 100.491], ["M9", 567.500, 106.491], ["M9", 567.500, 112.491], ["M9", 562.700, 100.491], ["M9", 562.700, 106.491], ["M9", 562.700, 112.491], ["M9", 557.900, 100.491], ["M9", 557.900, 106.491], ["M9", 557.900, 112.491], ["M9", 553.100, 100.491], ["M9", 553.100, 106.491], ["M9", 553.100, 112.491], ["M9", 668.300, 100.491], ["M9", 668.300, 106.491], ["M9", 668.300, 112.491], ["M9", 663.500, 100.491], ["M9", 663.500, 106.491], ["M9", 663.500, 112.491], ["M9", 658.700, 100.491], ["M9", 658.700, 106.491], ["M9", 658.700, 112.491], ["M9", 653.900, 100.491], ["M9", 653.900, 106.491], ["M9", 653.900, 112.491], ["M9", 15.500, 149.737], ["M9", 15.500, 155.737], ["M9", 15.500, 161.737], ["M9", 10.700, 149.737], ["M9", 10.700, 155.737], ["M9", 10.700, 161.737], ["M9", 5.900, 149.737], ["M9", 5.900, 155.737], ["M9", 5.900, 161.737], ["M9", 1.100, 149.737], ["M9", 1.100, 155.737], ["M9", 1.100, 161.737], ["M9", 116.300, 149.737], ["M9", 116.300, 155.737], ["M9", 116.300, 161.737], ["M9", 111.500, 149.737], ["M9", 111.500, 155.737], ["M9", 111.500, 161.737], ["M9", 106.700, 149.737], ["M9", 106.700, 155.737], ["M9", 106.700, 161.737], ["M9", 101.900, 149.737], ["M9", 101.900, 155.737], ["M9", 101.900, 161.737], ["M9", 212.300, 149.737], ["M9", 212.300, 155.737], ["M9", 212.300, 161.737], ["M9", 207.500, 149.737], ["M9", 207.500, 155.737], ["M9", 207.500, 161.737], ["M9", 202.700, 149.737], ["M9", 202.700, 155.737], ["M9", 202.700, 161.737], ["M9", 313.100, 149.737], ["M9", 313.100, 155.737], ["M9", 313.100, 161.737], ["M9", 308.300, 149.737], ["M9", 308.300, 155.737], ["M9", 308.300, 161.737], ["M9", 303.500, 149.737], ["M9", 303.500, 155.737], ["M9", 303.500, 161.737], ["M9", 413.900, 149.737], ["M9", 413.900, 155.737], ["M9", 413.900, 161.737], ["M9", 409.100, 149.737], ["M9", 409.100, 155.737], ["M9", 409.100, 161.737], ["M9", 404.300, 149.737], ["M9", 404.300, 155.737], ["M9", 404.300, 161.737], ["M9", 514.700, 149.737], ["M9", 514.700, 155.737], ["M9", 514.700, 161.737], ["M9", 509.900, 149.737], ["M9", 509.900, 155.737], ["M9", 509.900, 161.737], ["M9", 505.100, 149.737], ["M9", 505.100, 155.737], ["M9", 505.100, 161.737], ["M9", 615.500, 149.737], ["M9", 615.500, 155.737], ["M9", 615.500, 161.737], ["M9", 610.700, 149.737], ["M9", 610.700, 155.737], ["M9", 610.700, 161.737], ["M9", 605.900, 149.737], ["M9", 605.900, 155.737], ["M9", 605.900, 161.737], ["M9", 716.300, 149.737], ["M9", 716.300, 155.737], ["M9", 716.300, 161.737], ["M9", 711.500, 149.737], ["M9", 711.500, 155.737], ["M9", 711.500, 161.737], ["M9", 706.700, 149.737], ["M9", 706.700, 155.737], ["M9", 706.700, 161.737], ["M9", 63.500, 198.983], ["M9", 63.500, 204.983], ["M9", 63.500, 210.983], ["M9", 58.700, 198.983], ["M9", 58.700, 204.983], ["M9", 58.700, 210.983], ["M9", 53.900, 198.983], ["M9", 53.900, 204.983], ["M9", 53.900, 210.983], ["M9", 164.300, 198.983], ["M9", 164.300, 204.983], ["M9", 164.300, 210.983], ["M9", 159.500, 198.983], ["M9", 159.500, 204.983], ["M9", 159.500, 210.983], ["M9", 154.700, 198.983], ["M9", 154.700, 204.983], ["M9", 154.700, 210.983], ["M9", 265.100, 198.983], ["M9", 265.100, 204.983], ["M9", 265.100, 210.983], ["M9", 260.300, 198.983], ["M9", 260.300, 204.983], ["M9", 260.300, 210.983], ["M9", 255.500, 198.983], ["M9", 255.500, 204.983], ["M9", 255.500, 210.983], ["M9", 365.900, 198.983], ["M9", 365.900, 204.983], ["M9", 365.900, 210.983], ["M9", 361.100, 198.983], ["M9", 361.100, 204.983], ["M9", 361.100, 210.983], ["M9", 356.300, 198.983], ["M9", 356.300, 204.983], ["M9", 356.300, 210.983], ["M9", 351.500, 198.983], ["M9", 351.500, 204.983], ["M9", 351.500, 210.983], ["M9", 466.700, 198.983], ["M9", 466.700, 204.983], ["M9", 466.700, 210.983], ["M9", 461.900, 198.983], ["M9", 461.900, 204.983], ["M9", 461.900, 210.983], ["M9", 457.100, 198.983], ["M9", 457.100, 204.983], ["M9", 457.100, 210.983], ["M9", 452.300, 198.983], ["M9", 452.300, 204.983], ["M9", 452.300, 210.983], ["M9", 567.500, 198.983], ["M9", 567.500, 204.983], ["M9", 567.500, 210.983], ["M9", 562.700, 198.983], ["M9", 562.700, 204.983], ["M9", 562.700, 210.983], ["M9", 557.900, 198.983], ["M9", 557.900, 204.983], ["M9", 557.900, 210.983], ["M9", 553.100, 198.983], ["M9", 553.100, 204.983], ["M9", 553.100, 210.983], ["M9", 668.300, 198.983], ["M9", 668.300, 204.983], ["M9", 668.300, 210.983], ["M9", 663.500, 198.983], ["M9", 663.500, 204.983], ["M9", 663.500, 210.983], ["M9", 658.700, 198.983], ["M9", 658.700, 204.983], ["M9", 658.700, 210.983], ["M9", 653.900, 198.983], ["M9", 653.900, 204.983], ["M9", 653.900, 210.983], ["M9", 15.500, 248.229], ["M9", 15.500, 254.229], ["M9", 15.500, 260.229], ["M9", 10.700, 248.229], ["M9", 10.700, 254.229], ["M9", 10.700, 260.229], ["M9", 5.900, 248.229], ["M9", 5.900, 254.229], ["M9", 5.900, 260.229], ["M9", 1.100, 248.229], ["M9", 1.100, 254.229], ["M9", 1.100, 260.229], ["M9", 116.300, 248.229], ["M9", 116.300, 254.229], ["M9", 116.300, 260.229], ["M9", 111.500, 248.229], ["M9", 111.500, 254.229], ["M9", 111.500, 260.229], ["M9", 106.700, 248.229], ["M9", 106.700, 254.229], ["M9", 106.700, 260.229], ["M9", 101.900, 248.229], ["M9", 101.900, 254.229], ["M9", 101.900, 260.229], ["M9", 212.300, 248.229], ["M9", 212.300, 254.229], ["M9", 212.300, 260.229], ["M9", 207.500, 248.229], ["M9", 207.500, 254.229], ["M9", 207.500, 260.229], ["M9", 202.700, 248.229], ["M9", 202.700, 254.229], ["M9", 202.700, 260.229], ["M9", 313.100, 248.229], ["M9", 313.100, 254.229], ["M9", 313.100, 260.229], ["M9", 308.300, 248.229], ["M9", 308.300, 254.229], ["M9", 308.300, 260.229], ["M9", 303.500, 248.229], ["M9", 303.500, 254.229], ["M9", 303.500, 260.229], ["M9", 413.900, 248.229], ["M9", 413.900, 254.229], ["M9", 413.900, 260.229], ["M9", 409.100, 248.229], ["M9", 409.100, 254.229], ["M9", 409.100, 260.229], ["M9", 404.300, 248.229], ["M9", 404.300, 254.229], ["M9", 404.300, 260.229], ["M9", 514.700, 248.229], ["M9", 514.700, 254.229], ["M9", 514.700, 260.229], ["M9", 509.900, 248.229], ["M9", 509.900, 254.229], ["M9", 509.900, 260.229], ["M9", 505.100, 248.229], ["M9", 505.100, 254.229], ["M9", 505.100, 260.229], ["M9", 615.500, 248.229], ["M9", 615.500, 254.229], ["M9", 615.500, 260.229], ["M9", 610.700, 248.229], ["M9", 610.700, 254.229], ["M9", 610.700, 260.229], ["M9", 605.900, 248.229], ["M9", 605.900, 254.229], ["M9", 605.900, 260.229], ["M9", 716.300, 248.229], ["M9", 716.300, 254.229], ["M9", 716.300, 260.229], ["M9", 711.500, 248.229], ["M9", 711.500, 254.229], ["M9", 711.500, 260.229], ["M9", 706.700, 248.229], ["M9", 706.700, 254.229], ["M9", 706.700, 260.229], ["M9", 63.500, 297.474], ["M9", 63.500, 303.474], ["M9", 63.500, 309.474], ["M9", 58.700, 297.474], ["M9", 58.700, 303.474], ["M9", 58.700, 309.474], ["M9", 53.900, 297.474], ["M9", 53.900, 303.474], ["M9", 53.900, 309.474], ["M9", 164.300, 297.474], ["M9", 164.300, 303.474], ["M9", 164.300, 309.474], ["M9", 159.500, 297.474], ["M9", 159.500, 303.474], ["M9", 159.500, 309.474], ["M9", 154.700, 297.474], ["M9", 154.700, 303.474], ["M9", 154.700, 309.474], ["M9", 265.100, 297.474], ["M9", 265.100, 303.474], ["M9", 265.100, 309.474], ["M9", 260.300, 297.474], ["M9", 260.300, 303.474], ["M9", 260.300, 309.474], ["M9", 255.500, 297.474], ["M9", 255.500, 303.474], ["M9", 255.500, 309.474], ["M9", 365.900, 297.474], ["M9", 365.900, 303.474], ["M9", 365.900, 309.474], ["M9", 361.100, 297.474], ["M9", 361.100, 303.474], ["M9", 361.100, 309.474], ["M9", 356.300, 297.474], ["M9", 356.300, 303.474], ["M9", 356.300, 309.474], ["M9", 351.500, 297.474], ["M9", 351.500, 303.474], ["M9", 351.500, 309.474], ["M9", 466.700, 297.474], ["M9", 466.700, 303.474], ["M9", 466.700, 309.474], ["M9", 461.900, 297.474], ["M9", 461.900, 303.474], ["M9", 461.900, 309.474], ["M9", 457.100, 297.474], ["M9", 457.100, 303.474], ["M9", 457.100, 309.474], ["M9", 452.300, 297.474], ["M9", 452.300, 303.474], ["M9", 452.300, 309.474], ["M9", 567.500, 297.474], ["M9", 567.500, 303.474], ["M9", 567.500, 309.474], ["M9", 562.700, 297.474], ["M9", 562.700, 303.474], ["M9", 562.700, 309.474], ["M9", 557.900, 297.474], ["M9", 557.900, 303.474], ["M9", 557.900, 309.474], ["M9", 553.100, 297.474], ["M9", 553.100, 303.474], ["M9", 553.100, 309.474], ["M9", 668.300, 297.474], ["M9", 668.300, 303.474], ["M9", 668.300, 309.474], ["M9", 663.500, 297.474], ["M9", 663.500, 303.474], ["M9", 663.500, 309.474], ["M9", 658.700, 297.474], ["M9", 658.700, 303.474], ["M9", 658.700, 309.474], ["M9", 653.900, 297.474], ["M9", 653.900, 303.474], ["M9", 653.900, 309.474], ["M9", 15.500, 346.720], ["M9", 15.500, 352.720], ["M9", 10.700, 346.720], ["M9", 10.700, 352.720], ["M9", 5.900, 346.720], ["M9", 5.900, 352.720], ["M9", 1.100, 346.720], ["M9", 1.100, 352.720], ["M9", 116.300, 346.720], ["M9", 116.300, 352.720], ["M9", 111.500, 346.720], ["M9", 111.500, 352.720], ["M9", 106.700, 346.720], ["M9", 106.700, 352.720], ["M9", 101.900, 346.720], ["M9", 101.900, 352.720], ["M9", 212.300, 346.720], ["M9", 212.300, 352.720], ["M9", 207.500, 346.720], ["M9", 207.500, 352.720], ["M9", 202.700, 346.720], ["M9", 202.700, 352.720], ["M9", 313.100, 346.720], ["M9", 313.100, 352.720], ["M9", 308.300, 346.720], ["M9", 308.300, 352.720], ["M9", 303.500, 346.720], ["M9", 303.500, 352.720], ["M9", 413.900, 346.720], ["M9", 413.900, 352.720], ["M9", 409.100, 346.720], ["M9", 409.100, 352.720], ["M9", 404.300, 346.720], ["M9", 404.300, 352.720], ["M9", 514.700, 346.720], ["M9", 514.700, 352.720], ["M9", 509.900, 346.720], ["M9", 509.900, 352.720], ["M9", 505.100, 346.720], ["M9", 505.100, 352.720], ["M9", 615.500, 346.720], ["M9", 615.500, 352.720], ["M9", 610.700, 346.720], ["M9", 610.700, 352.720], ["M9", 605.900, 346.720], ["M9", 605.900, 352.720], ["M9", 716.300, 346.720], ["M9", 716.300, 352.720], ["M9", 711.500, 346.720], ["M9", 711.500, 352.720], ["M9", 706.700, 346.720], ["M9", 706.700, 352.720]]

[[macro]]
name = "pcs_tile"
lef = "$tile_views/pcs_tile.lef"
gds = "build/pcs_tile/final.gds"
lib = { slow = "$tile_views/pcs_tile_slow.lib", typical = "$tile_views/pcs_tile_typical.lib", fast = "$tile_views/pcs_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/quenda_pcs.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/quenda_pcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quenda_pcs.sdc"]

# the east-band BIST outputs are also held to half of the period in func and bist
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_pct = [0, 50]

# functional ports keep their budgets in shift, at the shift period
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_pct = [0, 65]

[[timing.port]]
name = ["drain_*", "status_*"]
modes = ["shift"]
output_pct = [0, 65]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, taken only by the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["shift"]
reason = "the tester holds rst_n steady through a scan test; the pin still enters only the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
modes = ["bist"]
reason = "a level from the tester, asynchronous to clk, into a two-stage synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, one at each join between the top's clock tree and a tile's"

# bits 51:48 and 39:32 of a credit channel word are zero in a configuration request, and the
# credit return and initial credit types ignore bits 59:16
[[allow]]
what = "unread_input"
names = [
    "credit_data[32]", "credit_data[33]", "credit_data[34]", "credit_data[35]", "credit_data[36]",
    "credit_data[37]", "credit_data[38]", "credit_data[39]", "credit_data[48]", "credit_data[49]",
    "credit_data[50]", "credit_data[51]", "credit_data[96]", "credit_data[97]", "credit_data[98]",
    "credit_data[99]", "credit_data[100]", "credit_data[101]", "credit_data[102]",
    "credit_data[103]", "credit_data[112]", "credit_data[113]", "credit_data[114]",
    "credit_data[115]", "credit_data[160]", "credit_data[161]", "credit_data[162]",
    "credit_data[163]", "credit_data[164]", "credit_data[165]", "credit_data[166]",
    "credit_data[167]", "credit_data[176]", "credit_data[177]", "credit_data[178]",
    "credit_data[179]", "credit_data[224]", "credit_data[225]", "credit_data[226]",
    "credit_data[227]", "credit_data[228]", "credit_data[229]", "credit_data[230]",
    "credit_data[231]", "credit_data[240]", "credit_data[241]", "credit_data[242]",
    "credit_data[243]", "credit_data[288]", "credit_data[289]", "credit_data[290]",
    "credit_data[291]", "credit_data[292]", "credit_data[293]", "credit_data[294]",
    "credit_data[295]", "credit_data[304]", "credit_data[305]", "credit_data[306]",
    "credit_data[307]", "credit_data[352]", "credit_data[353]", "credit_data[354]",
    "credit_data[355]", "credit_data[356]", "credit_data[357]", "credit_data[358]",
    "credit_data[359]", "credit_data[368]", "credit_data[369]", "credit_data[370]",
    "credit_data[371]", "credit_data[416]", "credit_data[417]", "credit_data[418]",
    "credit_data[419]", "credit_data[420]", "credit_data[421]", "credit_data[422]",
    "credit_data[423]", "credit_data[432]", "credit_data[433]", "credit_data[434]",
    "credit_data[435]", "credit_data[480]", "credit_data[481]", "credit_data[482]",
    "credit_data[483]", "credit_data[484]", "credit_data[485]", "credit_data[486]",
    "credit_data[487]", "credit_data[496]", "credit_data[497]", "credit_data[498]",
    "credit_data[499]"
]
reason = "the reserved bits of every credit channel word (51:48 and 39:32 of each port's 64) are not read"

# the tiles' scan inputs are tied low in the synthesized netlist and driven by the chains after
# stitching; with scan_en at 0 a tile never reads them, so both netlists are compared with them low
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the ports with the outputs tied low"
