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
sources.VDD = [["M9", 41.900, 24.360], ["M9", 41.900, 30.360], ["M9", 41.900, 36.360], ["M9", 37.100, 24.360], ["M9", 37.100, 30.360], ["M9", 37.100, 36.360], ["M9", 32.300, 24.360], ["M9", 32.300, 30.360], ["M9", 32.300, 36.360], ["M9", 27.500, 24.360], ["M9", 27.500, 30.360], ["M9", 27.500, 36.360], ["M9", 137.900, 24.360], ["M9", 137.900, 30.360], ["M9", 137.900, 36.360], ["M9", 133.100, 24.360], ["M9", 133.100, 30.360], ["M9", 133.100, 36.360], ["M9", 128.300, 24.360], ["M9", 128.300, 30.360], ["M9", 128.300, 36.360], ["M9", 238.700, 24.360], ["M9", 238.700, 30.360], ["M9", 238.700, 36.360], ["M9", 233.900, 24.360], ["M9", 233.900, 30.360], ["M9", 233.900, 36.360], ["M9", 229.100, 24.360], ["M9", 229.100, 30.360], ["M9", 229.100, 36.360], ["M9", 339.500, 24.360], ["M9", 339.500, 30.360], ["M9", 339.500, 36.360], ["M9", 334.700, 24.360], ["M9", 334.700, 30.360], ["M9", 334.700, 36.360], ["M9", 329.900, 24.360], ["M9", 329.900, 30.360], ["M9", 329.900, 36.360], ["M9", 440.300, 24.360], ["M9", 440.300, 30.360], ["M9", 440.300, 36.360], ["M9", 435.500, 24.360], ["M9", 435.500, 30.360], ["M9", 435.500, 36.360], ["M9", 430.700, 24.360], ["M9", 430.700, 30.360], ["M9", 430.700, 36.360], ["M9", 541.100, 24.360], ["M9", 541.100, 30.360], ["M9", 541.100, 36.360], ["M9", 536.300, 24.360], ["M9", 536.300, 30.360], ["M9", 536.300, 36.360], ["M9", 531.500, 24.360], ["M9", 531.500, 30.360], ["M9", 531.500, 36.360], ["M9", 526.700, 24.360], ["M9", 526.700, 30.360], ["M9", 526.700, 36.360], ["M9", 641.900, 24.360], ["M9", 641.900, 30.360], ["M9", 641.900, 36.360], ["M9", 637.100, 24.360], ["M9", 637.100, 30.360], ["M9", 637.100, 36.360], ["M9", 632.300, 24.360], ["M9", 632.300, 30.360], ["M9", 632.300, 36.360], ["M9", 627.500, 24.360], ["M9", 627.500, 30.360], ["M9", 627.500, 36.360], ["M9", 89.900, 74.360], ["M9", 89.900, 80.360], ["M9", 89.900, 86.360], ["M9", 85.100, 74.360], ["M9", 85.100, 80.360], ["M9", 85.100, 86.360], ["M9", 80.300, 74.360], ["M9", 80.300, 80.360], ["M9", 80.300, 86.360], ["M9", 190.700, 74.360], ["M9", 190.700, 80.360], ["M9", 190.700, 86.360], ["M9", 185.900, 74.360], ["M9", 185.900, 80.360], ["M9", 185.900, 86.360], ["M9", 181.100, 74.360], ["M9", 181.100, 80.360], ["M9", 181.100, 86.360], ["M9", 291.500, 74.360], ["M9", 291.500, 80.360], ["M9", 291.500, 86.360], ["M9", 286.700, 74.360], ["M9", 286.700, 80.360], ["M9", 286.700, 86.360], ["M9", 281.900, 74.360], ["M9", 281.900, 80.360], ["M9", 281.900, 86.360], ["M9", 277.100, 74.360], ["M9", 277.100, 80.360], ["M9", 277.100, 86.360], ["M9", 392.300, 74.360], ["M9", 392.300, 80.360], ["M9", 392.300, 86.360], ["M9", 387.500, 74.360], ["M9", 387.500, 80.360], ["M9", 387.500, 86.360], ["M9", 382.700, 74.360], ["M9", 382.700, 80.360], ["M9", 382.700, 86.360], ["M9", 377.900, 74.360], ["M9", 377.900, 80.360], ["M9", 377.900, 86.360], ["M9", 488.300, 74.360], ["M9", 488.300, 80.360], ["M9", 488.300, 86.360], ["M9", 483.500, 74.360], ["M9", 483.500, 80.360], ["M9", 483.500, 86.360], ["M9", 478.700, 74.360], ["M9", 478.700, 80.360], ["M9", 478.700, 86.360], ["M9", 589.100, 74.360], ["M9", 589.100, 80.360], ["M9", 589.100, 86.360], ["M9", 584.300, 74.360], ["M9", 584.300, 80.360], ["M9", 584.300, 86.360], ["M9", 579.500, 74.360], ["M9", 579.500, 80.360], ["M9", 579.500, 86.360], ["M9", 689.900, 74.360], ["M9", 689.900, 80.360], ["M9", 689.900, 86.360], ["M9", 685.100, 74.360], ["M9", 685.100, 80.360], ["M9", 685.100, 86.360], ["M9", 680.300, 74.360], ["M9", 680.300, 80.360], ["M9", 680.300, 86.360], ["M9", 41.900, 124.360], ["M9", 41.900, 130.360], ["M9", 41.900, 136.360], ["M9", 37.100, 124.360], ["M9", 37.100, 130.360], ["M9", 37.100, 136.360], ["M9", 32.300, 124.360], ["M9", 32.300, 130.360], ["M9", 32.300, 136.360], ["M9", 27.500, 124.360], ["M9", 27.500, 130.360], ["M9", 27.500, 136.360], ["M9", 137.900, 124.360], ["M9", 137.900, 130.360], ["M9", 137.900, 136.360], ["M9", 133.100, 124.360], ["M9", 133.100, 130.360], ["M9", 133.100, 136.360], ["M9", 128.300, 124.360], ["M9", 128.300, 130.360], ["M9", 128.300, 136.360], ["M9", 238.700, 124.360], ["M9", 238.700, 130.360], ["M9", 238.700, 136.360], ["M9", 233.900, 124.360], ["M9", 233.900, 130.360], ["M9", 233.900, 136.360], ["M9", 229.100, 124.360], ["M9", 229.100, 130.360], ["M9", 229.100, 136.360], ["M9", 339.500, 124.360], ["M9", 339.500, 130.360], ["M9", 339.500, 136.360], ["M9", 334.700, 124.360], ["M9", 334.700, 130.360], ["M9", 334.700, 136.360], ["M9", 329.900, 124.360], ["M9", 329.900, 130.360], ["M9", 329.900, 136.360], ["M9", 440.300, 124.360], ["M9", 440.300, 130.360], ["M9", 440.300, 136.360], ["M9", 435.500, 124.360], ["M9", 435.500, 130.360], ["M9", 435.500, 136.360], ["M9", 430.700, 124.360], ["M9", 430.700, 130.360], ["M9", 430.700, 136.360], ["M9", 541.100, 124.360], ["M9", 541.100, 130.360], ["M9", 541.100, 136.360], ["M9", 536.300, 124.360], ["M9", 536.300, 130.360], ["M9", 536.300, 136.360], ["M9", 531.500, 124.360], ["M9", 531.500, 130.360], ["M9", 531.500, 136.360], ["M9", 526.700, 124.360], ["M9", 526.700, 130.360], ["M9", 526.700, 136.360], ["M9", 641.900, 124.360], ["M9", 641.900, 130.360], ["M9", 641.900, 136.360], ["M9", 637.100, 124.360], ["M9", 637.100, 130.360], ["M9", 637.100, 136.360], ["M9", 632.300, 124.360], ["M9", 632.300, 130.360], ["M9", 632.300, 136.360], ["M9", 627.500, 124.360], ["M9", 627.500, 130.360], ["M9", 627.500, 136.360], ["M9", 89.900, 174.360], ["M9", 89.900, 180.360], ["M9", 89.900, 186.360], ["M9", 85.100, 174.360], ["M9", 85.100, 180.360], ["M9", 85.100, 186.360], ["M9", 80.300, 174.360], ["M9", 80.300, 180.360], ["M9", 80.300, 186.360], ["M9", 190.700, 174.360], ["M9", 190.700, 180.360], ["M9", 190.700, 186.360], ["M9", 185.900, 174.360], ["M9", 185.900, 180.360], ["M9", 185.900, 186.360], ["M9", 181.100, 174.360], ["M9", 181.100, 180.360], ["M9", 181.100, 186.360], ["M9", 291.500, 174.360], ["M9", 291.500, 180.360], ["M9", 291.500, 186.360], ["M9", 286.700, 174.360], ["M9", 286.700, 180.360], ["M9", 286.700, 186.360], ["M9", 281.900, 174.360], ["M9", 281.900, 180.360], ["M9", 281.900, 186.360], ["M9", 277.100, 174.360], ["M9", 277.100, 180.360], ["M9", 277.100, 186.360], ["M9", 392.300, 174.360], ["M9", 392.300, 180.360], ["M9", 392.300, 186.360], ["M9", 387.500, 174.360], ["M9", 387.500, 180.360], ["M9", 387.500, 186.360], ["M9", 382.700, 174.360], ["M9", 382.700, 180.360], ["M9", 382.700, 186.360], ["M9", 377.900, 174.360], ["M9", 377.900, 180.360], ["M9", 377.900, 186.360], ["M9", 488.300, 174.360], ["M9", 488.300, 180.360], ["M9", 488.300, 186.360], ["M9", 483.500, 174.360], ["M9", 483.500, 180.360], ["M9", 483.500, 186.360], ["M9", 478.700, 174.360], ["M9", 478.700, 180.360], ["M9", 478.700, 186.360], ["M9", 589.100, 174.360], ["M9", 589.100, 180.360], ["M9", 589.100, 186.360], ["M9", 584.300, 174.360], ["M9", 584.300, 180.360], ["M9", 584.300, 186.360], ["M9", 579.500, 174.360], ["M9", 579.500, 180.360], ["M9", 579.500, 186.360], ["M9", 689.900, 174.360], ["M9", 689.900, 180.360], ["M9", 689.900, 186.360], ["M9", 685.100, 174.360], ["M9", 685.100, 180.360], ["M9", 685.100, 186.360], ["M9", 680.300, 174.360], ["M9", 680.300, 180.360], ["M9", 680.300, 186.360], ["M9", 41.900, 224.360], ["M9", 41.900, 230.360], ["M9", 41.900, 236.360], ["M9", 37.100, 224.360], ["M9", 37.100, 230.360], ["M9", 37.100, 236.360], ["M9", 32.300, 224.360], ["M9", 32.300, 230.360], ["M9", 32.300, 236.360], ["M9", 27.500, 224.360], ["M9", 27.500, 230.360], ["M9", 27.500, 236.360], ["M9", 137.900, 224.360], ["M9", 137.900, 230.360], ["M9", 137.900, 236.360], ["M9", 133.100, 224.360], ["M9", 133.100, 230.360], ["M9", 133.100, 236.360], ["M9", 128.300, 224.360], ["M9", 128.300, 230.360], ["M9", 128.300, 236.360], ["M9", 238.700, 224.360], ["M9", 238.700, 230.360], ["M9", 238.700, 236.360], ["M9", 233.900, 224.360], ["M9", 233.900, 230.360], ["M9", 233.900, 236.360], ["M9", 229.100, 224.360], ["M9", 229.100, 230.360], ["M9", 229.100, 236.360], ["M9", 339.500, 224.360], ["M9", 339.500, 230.360], ["M9", 339.500, 236.360], ["M9", 334.700, 224.360], ["M9", 334.700, 230.360], ["M9", 334.700, 236.360], ["M9", 329.900, 224.360], ["M9", 329.900, 230.360], ["M9", 329.900, 236.360], ["M9", 440.300, 224.360], ["M9", 440.300, 230.360], ["M9", 440.300, 236.360], ["M9", 435.500, 224.360], ["M9", 435.500, 230.360], ["M9", 435.500, 236.360], ["M9", 430.700, 224.360], ["M9", 430.700, 230.360], ["M9", 430.700, 236.360], ["M9", 541.100, 224.360], ["M9", 541.100, 230.360], ["M9", 541.100, 236.360], ["M9", 536.300, 224.360], ["M9", 536.300, 230.360], ["M9", 536.300, 236.360], ["M9", 531.500, 224.360], ["M9", 531.500, 230.360], ["M9", 531.500, 236.360], ["M9", 526.700, 224.360], ["M9", 526.700, 230.360], ["M9", 526.700, 236.360], ["M9", 641.900, 224.360], ["M9", 641.900, 230.360], ["M9", 641.900, 236.360], ["M9", 637.100, 224.360], ["M9", 637.100, 230.360], ["M9", 637.100, 236.360], ["M9", 632.300, 224.360], ["M9", 632.300, 230.360], ["M9", 632.300, 236.360], ["M9", 627.500, 224.360], ["M9", 627.500, 230.360], ["M9", 627.500, 236.360], ["M9", 89.900, 274.360], ["M9", 89.900, 280.360], ["M9", 89.900, 286.360], ["M9", 85.100, 274.360], ["M9", 85.100, 280.360], ["M9", 85.100, 286.360], ["M9", 80.300, 274.360], ["M9", 80.300, 280.360], ["M9", 80.300, 286.360], ["M9", 190.700, 274.360], ["M9", 190.700, 280.360], ["M9", 190.700, 286.360], ["M9", 185.900, 274.360], ["M9", 185.900, 280.360], ["M9", 185.900, 286.360], ["M9", 181.100, 274.360], ["M9", 181.100, 280.360], ["M9", 181.100, 286.360], ["M9", 291.500, 274.360], ["M9", 291.500, 280.360], ["M9", 291.500, 286.360], ["M9", 286.700, 274.360], ["M9", 286.700, 280.360], ["M9", 286.700, 286.360], ["M9", 281.900, 274.360], ["M9", 281.900, 280.360], ["M9", 281.900, 286.360], ["M9", 277.100, 274.360], ["M9", 277.100, 280.360], ["M9", 277.100, 286.360], ["M9", 392.300, 274.360], ["M9", 392.300, 280.360], ["M9", 392.300, 286.360], ["M9", 387.500, 274.360], ["M9", 387.500, 280.360], ["M9", 387.500, 286.360], ["M9", 382.700, 274.360], ["M9", 382.700, 280.360], ["M9", 382.700, 286.360], ["M9", 377.900, 274.360], ["M9", 377.900, 280.360], ["M9", 377.900, 286.360], ["M9", 488.300, 274.360], ["M9", 488.300, 280.360], ["M9", 488.300, 286.360], ["M9", 483.500, 274.360], ["M9", 483.500, 280.360], ["M9", 483.500, 286.360], ["M9", 478.700, 274.360], ["M9", 478.700, 280.360], ["M9", 478.700, 286.360], ["M9", 589.100, 274.360], ["M9", 589.100, 280.360], ["M9", 589.100, 286.360], ["M9", 584.300, 274.360], ["M9", 584.300, 280.360], ["M9", 584.300, 286.360], ["M9", 579.500, 274.360], ["M9", 579.500, 280.360], ["M9", 579.500, 286.360], ["M9", 689.900, 274.360], ["M9", 689.900, 280.360], ["M9", 689.900, 286.360], ["M9", 685.100, 274.360], ["M9", 685.100, 280.360], ["M9", 685.100, 286.360], ["M9", 680.300, 274.360], ["M9", 680.300, 280.360], ["M9", 680.300, 286.360], ["M9", 41.900, 324.360], ["M9", 41.900, 330.360], ["M9", 41.900, 336.360], ["M9", 37.100, 324.360], ["M9", 37.100, 330.360], ["M9", 37.100, 336.360], ["M9", 32.300, 324.360], ["M9", 32.300, 330.360], ["M9", 32.300, 336.360], ["M9", 27.500, 324.360], ["M9", 27.500, 330.360], ["M9", 27.500, 336.360], ["M9", 137.900, 324.360], ["M9", 137.900, 330.360], ["M9", 137.900, 336.360], ["M9", 133.100, 324.360], ["M9", 133.100, 330.360], ["M9", 133.100, 336.360], ["M9", 128.300, 324.360], ["M9", 128.300, 330.360], ["M9", 128.300, 336.360], ["M9", 238.700, 324.360], ["M9", 238.700, 330.360], ["M9", 238.700, 336.360], ["M9", 233.900, 324.360], ["M9", 233.900, 330.360], ["M9", 233.900, 336.360], ["M9", 229.100, 324.360], ["M9", 229.100, 330.360], ["M9", 229.100, 336.360], ["M9", 339.500, 324.360], ["M9", 339.500, 330.360], ["M9", 339.500, 336.360], ["M9", 334.700, 324.360], ["M9", 334.700, 330.360], ["M9", 334.700, 336.360], ["M9", 329.900, 324.360], ["M9", 329.900, 330.360], ["M9", 329.900, 336.360], ["M9", 440.300, 324.360], ["M9", 440.300, 330.360], ["M9", 440.300, 336.360], ["M9", 435.500, 324.360], ["M9", 435.500, 330.360], ["M9", 435.500, 336.360], ["M9", 430.700, 324.360], ["M9", 430.700, 330.360], ["M9", 430.700, 336.360], ["M9", 541.100, 324.360], ["M9", 541.100, 330.360], ["M9", 541.100, 336.360], ["M9", 536.300, 324.360], ["M9", 536.300, 330.360], ["M9", 536.300, 336.360], ["M9", 531.500, 324.360], ["M9", 531.500, 330.360], ["M9", 531.500, 336.360], ["M9", 526.700, 324.360], ["M9", 526.700, 330.360], ["M9", 526.700, 336.360], ["M9", 641.900, 324.360], ["M9", 641.900, 330.360], ["M9", 641.900, 336.360], ["M9", 637.100, 324.360], ["M9", 637.100, 330.360], ["M9", 637.100, 336.360], ["M9", 632.300, 324.360], ["M9", 632.300, 330.360], ["M9", 632.300, 336.360], ["M9", 627.500, 324.360], ["M9", 627.500, 330.360], ["M9", 627.500, 336.360]]
sources.VSS = [["M9", 92.300, 24.360], ["M9", 92.300, 30.360], ["M9", 92.300, 36.360], ["M9", 87.500, 24.360], ["M9", 87.500, 30.360], ["M9", 87.500, 36.360], ["M9", 82.700, 24.360], ["M9", 82.700, 30.360], ["M9", 82.700, 36.360], ["M9", 77.900, 24.360], ["M9", 77.900, 30.360], ["M9", 77.900, 36.360], ["M9", 188.300, 24.360], ["M9", 188.300, 30.360], ["M9", 188.300, 36.360], ["M9", 183.500, 24.360], ["M9", 183.500, 30.360], ["M9", 183.500, 36.360], ["M9", 178.700, 24.360], ["M9", 178.700, 30.360], ["M9", 178.700, 36.360], ["M9", 289.100, 24.360], ["M9", 289.100, 30.360], ["M9", 289.100, 36.360], ["M9", 284.300, 24.360], ["M9", 284.300, 30.360], ["M9", 284.300, 36.360], ["M9", 279.500, 24.360], ["M9", 279.500, 30.360], ["M9", 279.500, 36.360], ["M9", 389.900, 24.360], ["M9", 389.900, 30.360], ["M9", 389.900, 36.360], ["M9", 385.100, 24.360], ["M9", 385.100, 30.360], ["M9", 385.100, 36.360], ["M9", 380.300, 24.360], ["M9", 380.300, 30.360], ["M9", 380.300, 36.360], ["M9", 490.700, 24.360], ["M9", 490.700, 30.360], ["M9", 490.700, 36.360], ["M9", 485.900, 24.360], ["M9", 485.900, 30.360], ["M9", 485.900, 36.360], ["M9", 481.100, 24.360], ["M9", 481.100, 30.360], ["M9", 481.100, 36.360], ["M9", 591.500, 24.360], ["M9", 591.500, 30.360], ["M9", 591.500, 36.360], ["M9", 586.700, 24.360], ["M9", 586.700, 30.360], ["M9", 586.700, 36.360], ["M9", 581.900, 24.360], ["M9", 581.900, 30.360], ["M9", 581.900, 36.360], ["M9", 577.100, 24.360], ["M9", 577.100, 30.360], ["M9", 577.100, 36.360], ["M9", 692.300, 24.360], ["M9", 692.300, 30.360], ["M9", 692.300, 36.360], ["M9", 687.500, 24.360], ["M9", 687.500, 30.360], ["M9", 687.500, 36.360], ["M9", 682.700, 24.360], ["M9", 682.700, 30.360], ["M9", 682.700, 36.360], ["M9", 677.900, 24.360], ["M9", 677.900, 30.360], ["M9", 677.900, 36.360], ["M9", 39.500, 74.360], ["M9", 39.500, 80.360], ["M9", 39.500, 86.360], ["M9", 34.700, 74.360], ["M9", 34.700, 80.360], ["M9", 34.700, 86.360], ["M9", 29.900, 74.360], ["M9", 29.900, 80.360], ["M9", 29.900, 86.360], ["M9", 140.300, 74.360], ["M9", 140.300, 80.360], ["M9", 140.300, 86.360], ["M9", 135.500, 74.360], ["M9", 135.500, 80.360], ["M9", 135.500, 86.360], ["M9", 130.700, 74.360], ["M9", 130.700, 80.360], ["M9", 130.700, 86.360], ["M9", 241.100, 74.360], ["M9", 241.100, 80.360], ["M9", 241.100, 86.360], ["M9", 236.300, 74.360], ["M9", 236.300, 80.360], ["M9", 236.300, 86.360], ["M9", 231.500, 74.360], ["M9", 231.500, 80.360], ["M9", 231.500, 86.360], ["M9", 226.700, 74.360], ["M9", 226.700, 80.360], ["M9", 226.700, 86.360], ["M9", 341.900, 74.360], ["M9", 341.900, 80.360], ["M9", 341.900, 86.360], ["M9", 337.100, 74.360], ["M9", 337.100, 80.360], ["M9", 337.100, 86.360], ["M9", 332.300, 74.360], ["M9", 332.300, 80.360], ["M9", 332.300, 86.360], ["M9", 327.500, 74.360], ["M9", 327.500, 80.360], ["M9", 327.500, 86.360], ["M9", 437.900, 74.360], ["M9", 437.900, 80.360], ["M9", 437.900, 86.360], ["M9", 433.100, 74.360], ["M9", 433.100, 80.360], ["M9", 433.100, 86.360], ["M9", 428.300, 74.360], ["M9", 428.300, 80.360], ["M9", 428.300, 86.360], ["M9", 538.700, 74.360], ["M9", 538.700, 80.360], ["M9", 538.700, 86.360], ["M9", 533.900, 74.360], ["M9", 533.900, 80.360], ["M9", 533.900, 86.360], ["M9", 529.100, 74.360], ["M9", 529.100, 80.360], ["M9", 529.100, 86.360], ["M9", 639.500, 74.360], ["M9", 639.500, 80.360], ["M9", 639.500, 86.360], ["M9", 634.700, 74.360], ["M9", 634.700, 80.360], ["M9", 634.700, 86.360], ["M9", 629.900, 74.360], ["M9", 629.900, 80.360], ["M9", 629.900, 86.360], ["M9", 92.300, 124.360], ["M9", 92.300, 130.360], ["M9", 92.300, 136.360], ["M9", 87.500, 124.360], ["M9", 87.500, 130.360], ["M9", 87.500, 136.360], ["M9", 82.700, 124.360], ["M9", 82.700, 130.360], ["M9", 82.700, 136.360], ["M9", 77.900, 124.360], ["M9", 77.900, 130.360], ["M9", 77.900, 136.360], ["M9", 188.300, 124.360], ["M9", 188.300, 130.360], ["M9", 188.300, 136.360], ["M9", 183.500, 124.360], ["M9", 183.500, 130.360], ["M9", 183.500, 136.360], ["M9", 178.700, 124.360], ["M9", 178.700, 130.360], ["M9", 178.700, 136.360], ["M9", 289.100, 124.360], ["M9", 289.100, 130.360], ["M9", 289.100, 136.360], ["M9", 284.300, 124.360], ["M9", 284.300, 130.360], ["M9", 284.300, 136.360], ["M9", 279.500, 124.360], ["M9", 279.500, 130.360], ["M9", 279.500, 136.360], ["M9", 389.900, 124.360], ["M9", 389.900, 130.360], ["M9", 389.900, 136.360], ["M9", 385.100, 124.360], ["M9", 385.100, 130.360], ["M9", 385.100, 136.360], ["M9", 380.300, 124.360], ["M9", 380.300, 130.360], ["M9", 380.300, 136.360], ["M9", 490.700, 124.360], ["M9", 490.700, 130.360], ["M9", 490.700, 136.360], ["M9", 485.900, 124.360], ["M9", 485.900, 130.360], ["M9", 485.900, 136.360], ["M9", 481.100, 124.360], ["M9", 481.100, 130.360], ["M9", 481.100, 136.360], ["M9", 591.500, 124.360], ["M9", 591.500, 130.360], ["M9", 591.500, 136.360], ["M9", 586.700, 124.360], ["M9", 586.700, 130.360], ["M9", 586.700, 136.360], ["M9", 581.900, 124.360], ["M9", 581.900, 130.360], ["M9", 581.900, 136.360], ["M9", 577.100, 124.360], ["M9", 577.100, 130.360], ["M9", 577.100, 136.360], ["M9", 692.300, 124.360], ["M9", 692.300, 130.360], ["M9", 692.300, 136.360], ["M9", 687.500, 124.360], ["M9", 687.500, 130.360], ["M9", 687.500, 136.360], ["M9", 682.700, 124.360], ["M9", 682.700, 130.360], ["M9", 682.700, 136.360], ["M9", 677.900, 124.360], ["M9", 677.900, 130.360], ["M9", 677.900, 136.360], ["M9", 39.500, 174.360], ["M9", 39.500, 180.360], ["M9", 39.500, 186.360], ["M9", 34.700, 174.360], ["M9", 34.700, 180.360], ["M9", 34.700, 186.360], ["M9", 29.900, 174.360], ["M9", 29.900, 180.360], ["M9", 29.900, 186.360], ["M9", 140.300, 174.360], ["M9", 140.300, 180.360], ["M9", 140.300, 186.360], ["M9", 135.500, 174.360], ["M9", 135.500, 180.360], ["M9", 135.500, 186.360], ["M9", 130.700, 174.360], ["M9", 130.700, 180.360], ["M9", 130.700, 186.360], ["M9", 241.100, 174.360], ["M9", 241.100, 180.360], ["M9", 241.100, 186.360], ["M9", 236.300, 174.360], ["M9", 236.300, 180.360], ["M9", 236.300, 186.360], ["M9", 231.500, 174.360], ["M9", 231.500, 180.360], ["M9", 231.500, 186.360], ["M9", 226.700, 174.360], ["M9", 226.700, 180.360], ["M9", 226.700, 186.360], ["M9", 341.900, 174.360], ["M9", 341.900, 180.360], ["M9", 341.900, 186.360], ["M9", 337.100, 174.360], ["M9", 337.100, 180.360], ["M9", 337.100, 186.360], ["M9", 332.300, 174.360], ["M9", 332.300, 180.360], ["M9", 332.300, 186.360], ["M9", 327.500, 174.360], ["M9", 327.500, 180.360], ["M9", 327.500, 186.360], ["M9", 437.900, 174.360], ["M9", 437.900, 180.360], ["M9", 437.900, 186.360], ["M9", 433.100, 174.360], ["M9", 433.100, 180.360], ["M9", 433.100, 186.360], ["M9", 428.300, 174.360], ["M9", 428.300, 180.360], ["M9", 428.300, 186.360], ["M9", 538.700, 174.360], ["M9", 538.700, 180.360], ["M9", 538.700, 186.360], ["M9", 533.900, 174.360], ["M9", 533.900, 180.360], ["M9", 533.900, 186.360], ["M9", 529.100, 174.360], ["M9", 529.100, 180.360], ["M9", 529.100, 186.360], ["M9", 639.500, 174.360], ["M9", 639.500, 180.360], ["M9", 639.500, 186.360], ["M9", 634.700, 174.360], ["M9", 634.700, 180.360], ["M9", 634.700, 186.360], ["M9", 629.900, 174.360], ["M9", 629.900, 180.360], ["M9", 629.900, 186.360], ["M9", 92.300, 224.360], ["M9", 92.300, 230.360], ["M9", 92.300, 236.360], ["M9", 87.500, 224.360], ["M9", 87.500, 230.360], ["M9", 87.500, 236.360], ["M9", 82.700, 224.360], ["M9", 82.700, 230.360], ["M9", 82.700, 236.360], ["M9", 77.900, 224.360], ["M9", 77.900, 230.360], ["M9", 77.900, 236.360], ["M9", 188.300, 224.360], ["M9", 188.300, 230.360], ["M9", 188.300, 236.360], ["M9", 183.500, 224.360], ["M9", 183.500, 230.360], ["M9", 183.500, 236.360], ["M9", 178.700, 224.360], ["M9", 178.700, 230.360], ["M9", 178.700, 236.360], ["M9", 289.100, 224.360], ["M9", 289.100, 230.360], ["M9", 289.100, 236.360], ["M9", 284.300, 224.360], ["M9", 284.300, 230.360], ["M9", 284.300, 236.360], ["M9", 279.500, 224.360], ["M9", 279.500, 230.360], ["M9", 279.500, 236.360], ["M9", 389.900, 224.360], ["M9", 389.900, 230.360], ["M9", 389.900, 236.360], ["M9", 385.100, 224.360], ["M9", 385.100, 230.360], ["M9", 385.100, 236.360], ["M9", 380.300, 224.360], ["M9", 380.300, 230.360], ["M9", 380.300, 236.360], ["M9", 490.700, 224.360], ["M9", 490.700, 230.360], ["M9", 490.700, 236.360], ["M9", 485.900, 224.360], ["M9", 485.900, 230.360], ["M9", 485.900, 236.360], ["M9", 481.100, 224.360], ["M9", 481.100, 230.360], ["M9", 481.100, 236.360], ["M9", 591.500, 224.360], ["M9", 591.500, 230.360], ["M9", 591.500, 236.360], ["M9", 586.700, 224.360], ["M9", 586.700, 230.360], ["M9", 586.700, 236.360], ["M9", 581.900, 224.360], ["M9", 581.900, 230.360], ["M9", 581.900, 236.360], ["M9", 577.100, 224.360], ["M9", 577.100, 230.360], ["M9", 577.100, 236.360], ["M9", 692.300, 224.360], ["M9", 692.300, 230.360], ["M9", 692.300, 236.360], ["M9", 687.500, 224.360], ["M9", 687.500, 230.360], ["M9", 687.500, 236.360], ["M9", 682.700, 224.360], ["M9", 682.700, 230.360], ["M9", 682.700, 236.360], ["M9", 677.900, 224.360], ["M9", 677.900, 230.360], ["M9", 677.900, 236.360], ["M9", 39.500, 274.360], ["M9", 39.500, 280.360], ["M9", 39.500, 286.360], ["M9", 34.700, 274.360], ["M9", 34.700, 280.360], ["M9", 34.700, 286.360], ["M9", 29.900, 274.360], ["M9", 29.900, 280.360], ["M9", 29.900, 286.360], ["M9", 140.300, 274.360], ["M9", 140.300, 280.360], ["M9", 140.300, 286.360], ["M9", 135.500, 274.360], ["M9", 135.500, 280.360], ["M9", 135.500, 286.360], ["M9", 130.700, 274.360], ["M9", 130.700, 280.360], ["M9", 130.700, 286.360], ["M9", 241.100, 274.360], ["M9", 241.100, 280.360], ["M9", 241.100, 286.360], ["M9", 236.300, 274.360], ["M9", 236.300, 280.360], ["M9", 236.300, 286.360], ["M9", 231.500, 274.360], ["M9", 231.500, 280.360], ["M9", 231.500, 286.360], ["M9", 226.700, 274.360], ["M9", 226.700, 280.360], ["M9", 226.700, 286.360], ["M9", 341.900, 274.360], ["M9", 341.900, 280.360], ["M9", 341.900, 286.360], ["M9", 337.100, 274.360], ["M9", 337.100, 280.360], ["M9", 337.100, 286.360], ["M9", 332.300, 274.360], ["M9", 332.300, 280.360], ["M9", 332.300, 286.360], ["M9", 327.500, 274.360], ["M9", 327.500, 280.360], ["M9", 327.500, 286.360], ["M9", 437.900, 274.360], ["M9", 437.900, 280.360], ["M9", 437.900, 286.360], ["M9", 433.100, 274.360], ["M9", 433.100, 280.360], ["M9", 433.100, 286.360], ["M9", 428.300, 274.360], ["M9", 428.300, 280.360], ["M9", 428.300, 286.360], ["M9", 538.700, 274.360], ["M9", 538.700, 280.360], ["M9", 538.700, 286.360], ["M9", 533.900, 274.360], ["M9", 533.900, 280.360], ["M9", 533.900, 286.360], ["M9", 529.100, 274.360], ["M9", 529.100, 280.360], ["M9", 529.100, 286.360], ["M9", 639.500, 274.360], ["M9", 639.500, 280.360], ["M9", 639.500, 286.360], ["M9", 634.700, 274.360], ["M9", 634.700, 280.360], ["M9", 634.700, 286.360], ["M9", 629.900, 274.360], ["M9", 629.900, 280.360], ["M9", 629.900, 286.360], ["M9", 92.300, 324.360], ["M9", 92.300, 330.360], ["M9", 92.300, 336.360], ["M9", 87.500, 324.360], ["M9", 87.500, 330.360], ["M9", 87.500, 336.360], ["M9", 82.700, 324.360], ["M9", 82.700, 330.360], ["M9", 82.700, 336.360], ["M9", 77.900, 324.360], ["M9", 77.900, 330.360], ["M9", 77.900, 336.360], ["M9", 188.300, 324.360], ["M9", 188.300, 330.360], ["M9", 188.300, 336.360], ["M9", 183.500, 324.360], ["M9", 183.500, 330.360], ["M9", 183.500, 336.360], ["M9", 178.700, 324.360], ["M9", 178.700, 330.360], ["M9", 178.700, 336.360], ["M9", 289.100, 324.360], ["M9", 289.100, 330.360], ["M9", 289.100, 336.360], ["M9", 284.300, 324.360], ["M9", 284.300, 330.360], ["M9", 284.300, 336.360], ["M9", 279.500, 324.360], ["M9", 279.500, 330.360], ["M9", 279.500, 336.360], ["M9", 389.900, 324.360], ["M9", 389.900, 330.360], ["M9", 389.900, 336.360], ["M9", 385.100, 324.360], ["M9", 385.100, 330.360], ["M9", 385.100, 336.360], ["M9", 380.300, 324.360], ["M9", 380.300, 330.360], ["M9", 380.300, 336.360], ["M9", 490.700, 324.360], ["M9", 490.700, 330.360], ["M9", 490.700, 336.360], ["M9", 485.900, 324.360], ["M9", 485.900, 330.360], ["M9", 485.900, 336.360], ["M9", 481.100, 324.360], ["M9", 481.100, 330.360], ["M9", 481.100, 336.360], ["M9", 591.500, 324.360], ["M9", 591.500, 330.360], ["M9", 591.500, 336.360], ["M9", 586.700, 324.360], ["M9", 586.700, 330.360], ["M9", 586.700, 336.360], ["M9", 581.900, 324.360], ["M9", 581.900, 330.360], ["M9", 581.900, 336.360], ["M9", 577.100, 324.360], ["M9", 577.100, 330.360], ["M9", 577.100, 336.360], ["M9", 692.300, 324.360], ["M9", 692.300, 330.360], ["M9", 692.300, 336.360], ["M9", 687.500, 324.360], ["M9", 687.500, 330.360], ["M9", 687.500, 336.360], ["M9", 682.700, 324.360], ["M9", 682.700, 330.360], ["M9", 682.700, 336.360], ["M9", 677.900, 324.360], ["M9", 677.900, 330.360], ["M9", 677.900, 336.360]]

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
