include = "signoff/bsc_top_k24.limits.toml"
design = "designs/bsc_top_k24.json"
# the release 1.x line shares the machine with this run in make signoff
patience = 2

[files]
synth = "build/bsc_top_k24/1_synth.v"
odb = "build/bsc_top_k24/6_final.odb"
gds = "build/bsc_top_k24/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bsc_slice_k24"
lef = "build/bsc_slice_k24/bsc_slice_k24.lef"
gds = "build/bsc_slice_k24/6_final.gds"
lib = { slow = "build/bsc_slice_k24/bsc_slice_k24_SS.lib", typical = "build/bsc_slice_k24/bsc_slice_k24_TT.lib", fast = "build/bsc_slice_k24/bsc_slice_k24_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops at the floorplan and its four chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/bsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_top_shift.sdc"]

[power]
# bumps written by flow/bsc_top/floorplan.tcl (build/bsc_top_k24/bumps.toml), which
# stops when these differ from its grid
sources.VDD = [["M9", 17.256, 14.000], ["M9", 17.256, 20.000], ["M9", 17.256, 26.000], ["M9", 57.256, 14.000], ["M9", 57.256, 20.000], ["M9", 57.256, 26.000], ["M9", 97.256, 14.000], ["M9", 97.256, 20.000], ["M9", 97.256, 26.000], ["M9", 137.256, 14.000], ["M9", 137.256, 20.000], ["M9", 137.256, 26.000], ["M9", 177.256, 14.000], ["M9", 177.256, 20.000], ["M9", 177.256, 26.000], ["M9", 217.256, 14.000], ["M9", 217.256, 20.000], ["M9", 217.256, 26.000], ["M9", 17.256, 54.000], ["M9", 17.256, 60.000], ["M9", 17.256, 66.000], ["M9", 57.256, 54.000], ["M9", 57.256, 60.000], ["M9", 57.256, 66.000], ["M9", 97.256, 54.000], ["M9", 97.256, 60.000], ["M9", 97.256, 66.000], ["M9", 137.256, 54.000], ["M9", 137.256, 60.000], ["M9", 137.256, 66.000], ["M9", 177.256, 54.000], ["M9", 177.256, 60.000], ["M9", 177.256, 66.000], ["M9", 217.256, 54.000], ["M9", 217.256, 60.000], ["M9", 217.256, 66.000], ["M9", 17.256, 94.000], ["M9", 17.256, 100.000], ["M9", 17.256, 106.000], ["M9", 57.256, 94.000], ["M9", 57.256, 100.000], ["M9", 57.256, 106.000], ["M9", 97.256, 94.000], ["M9", 97.256, 100.000], ["M9", 97.256, 106.000], ["M9", 137.256, 94.000], ["M9", 137.256, 100.000], ["M9", 137.256, 106.000], ["M9", 177.256, 94.000], ["M9", 177.256, 100.000], ["M9", 177.256, 106.000], ["M9", 217.256, 94.000], ["M9", 217.256, 100.000], ["M9", 217.256, 106.000], ["M9", 17.256, 134.000], ["M9", 17.256, 140.000], ["M9", 17.256, 146.000], ["M9", 57.256, 134.000], ["M9", 57.256, 140.000], ["M9", 57.256, 146.000], ["M9", 97.256, 134.000], ["M9", 97.256, 140.000], ["M9", 97.256, 146.000], ["M9", 137.256, 134.000], ["M9", 137.256, 140.000], ["M9", 137.256, 146.000], ["M9", 177.256, 134.000], ["M9", 177.256, 140.000], ["M9", 177.256, 146.000], ["M9", 217.256, 134.000], ["M9", 217.256, 140.000], ["M9", 217.256, 146.000], ["M9", 17.256, 174.000], ["M9", 17.256, 180.000], ["M9", 17.256, 186.000], ["M9", 57.256, 174.000], ["M9", 57.256, 180.000], ["M9", 57.256, 186.000], ["M9", 97.256, 174.000], ["M9", 97.256, 180.000], ["M9", 97.256, 186.000], ["M9", 137.256, 174.000], ["M9", 137.256, 180.000], ["M9", 137.256, 186.000], ["M9", 177.256, 174.000], ["M9", 177.256, 180.000], ["M9", 177.256, 186.000], ["M9", 217.256, 174.000], ["M9", 217.256, 180.000], ["M9", 217.256, 186.000], ["M9", 17.256, 214.000], ["M9", 17.256, 220.000], ["M9", 17.256, 226.000], ["M9", 57.256, 214.000], ["M9", 57.256, 220.000], ["M9", 57.256, 226.000], ["M9", 97.256, 214.000], ["M9", 97.256, 220.000], ["M9", 97.256, 226.000], ["M9", 137.256, 214.000], ["M9", 137.256, 220.000], ["M9", 137.256, 226.000], ["M9", 177.256, 214.000], ["M9", 177.256, 220.000], ["M9", 177.256, 226.000], ["M9", 217.256, 214.000], ["M9", 217.256, 220.000], ["M9", 217.256, 226.000], ["M9", 17.256, 254.000], ["M9", 17.256, 260.000], ["M9", 17.256, 266.000], ["M9", 57.256, 254.000], ["M9", 57.256, 260.000], ["M9", 57.256, 266.000], ["M9", 97.256, 254.000], ["M9", 97.256, 260.000], ["M9", 97.256, 266.000], ["M9", 137.256, 254.000], ["M9", 137.256, 260.000], ["M9", 137.256, 266.000], ["M9", 177.256, 254.000], ["M9", 177.256, 260.000], ["M9", 177.256, 266.000], ["M9", 217.256, 254.000], ["M9", 217.256, 260.000], ["M9", 217.256, 266.000], ["M9", 17.256, 294.000], ["M9", 17.256, 300.000], ["M9", 17.256, 306.000], ["M9", 57.256, 294.000], ["M9", 57.256, 300.000], ["M9", 57.256, 306.000], ["M9", 97.256, 294.000], ["M9", 97.256, 300.000], ["M9", 97.256, 306.000], ["M9", 137.256, 294.000], ["M9", 137.256, 300.000], ["M9", 137.256, 306.000], ["M9", 177.256, 294.000], ["M9", 177.256, 300.000], ["M9", 177.256, 306.000], ["M9", 217.256, 294.000], ["M9", 217.256, 300.000], ["M9", 217.256, 306.000], ["M9", 17.256, 334.000], ["M9", 17.256, 340.000], ["M9", 17.256, 346.000], ["M9", 57.256, 334.000], ["M9", 57.256, 340.000], ["M9", 57.256, 346.000], ["M9", 97.256, 334.000], ["M9", 97.256, 340.000], ["M9", 97.256, 346.000], ["M9", 137.256, 334.000], ["M9", 137.256, 340.000], ["M9", 137.256, 346.000], ["M9", 177.256, 334.000], ["M9", 177.256, 340.000], ["M9", 177.256, 346.000], ["M9", 217.256, 334.000], ["M9", 217.256, 340.000], ["M9", 217.256, 346.000], ["M9", 17.256, 374.000], ["M9", 17.256, 380.000], ["M9", 17.256, 386.000], ["M9", 57.256, 374.000], ["M9", 57.256, 380.000], ["M9", 57.256, 386.000], ["M9", 97.256, 374.000], ["M9", 97.256, 380.000], ["M9", 97.256, 386.000], ["M9", 137.256, 374.000], ["M9", 137.256, 380.000], ["M9", 137.256, 386.000], ["M9", 177.256, 374.000], ["M9", 177.256, 380.000], ["M9", 177.256, 386.000], ["M9", 217.256, 374.000], ["M9", 217.256, 380.000], ["M9", 217.256, 386.000], ["M9", 17.256, 414.000], ["M9", 17.256, 420.000], ["M9", 17.256, 426.000], ["M9", 57.256, 414.000], ["M9", 57.256, 420.000], ["M9", 57.256, 426.000], ["M9", 97.256, 414.000], ["M9", 97.256, 420.000], ["M9", 97.256, 426.000], ["M9", 137.256, 414.000], ["M9", 137.256, 420.000], ["M9", 137.256, 426.000], ["M9", 177.256, 414.000], ["M9", 177.256, 420.000], ["M9", 177.256, 426.000], ["M9", 217.256, 414.000], ["M9", 217.256, 420.000], ["M9", 217.256, 426.000], ["M9", 17.256, 454.000], ["M9", 17.256, 460.000], ["M9", 17.256, 466.000], ["M9", 57.256, 454.000], ["M9", 57.256, 460.000], ["M9", 57.256, 466.000], ["M9", 97.256, 454.000], ["M9", 97.256, 460.000], ["M9", 97.256, 466.000], ["M9", 137.256, 454.000], ["M9", 137.256, 460.000], ["M9", 137.256, 466.000], ["M9", 177.256, 454.000], ["M9", 177.256, 460.000], ["M9", 177.256, 466.000], ["M9", 217.256, 454.000], ["M9", 217.256, 460.000], ["M9", 217.256, 466.000], ["M9", 17.256, 494.000], ["M9", 17.256, 500.000], ["M9", 17.256, 506.000], ["M9", 57.256, 494.000], ["M9", 57.256, 500.000], ["M9", 57.256, 506.000], ["M9", 97.256, 494.000], ["M9", 97.256, 500.000], ["M9", 97.256, 506.000], ["M9", 137.256, 494.000], ["M9", 137.256, 500.000], ["M9", 137.256, 506.000], ["M9", 177.256, 494.000], ["M9", 177.256, 500.000], ["M9", 177.256, 506.000], ["M9", 217.256, 494.000], ["M9", 217.256, 500.000], ["M9", 217.256, 506.000], ["M9", 17.256, 534.000], ["M9", 17.256, 540.000], ["M9", 17.256, 546.000], ["M9", 57.256, 534.000], ["M9", 57.256, 540.000], ["M9", 57.256, 546.000], ["M9", 97.256, 534.000], ["M9", 97.256, 540.000], ["M9", 97.256, 546.000], ["M9", 137.256, 534.000], ["M9", 137.256, 540.000], ["M9", 137.256, 546.000], ["M9", 177.256, 534.000], ["M9", 177.256, 540.000], ["M9", 177.256, 546.000], ["M9", 217.256, 534.000], ["M9", 217.256, 540.000], ["M9", 217.256, 546.000], ["M9", 17.256, 574.000], ["M9", 17.256, 580.000], ["M9", 17.256, 586.000], ["M9", 57.256, 574.000], ["M9", 57.256, 580.000], ["M9", 57.256, 586.000], ["M9", 97.256, 574.000], ["M9", 97.256, 580.000], ["M9", 97.256, 586.000], ["M9", 137.256, 574.000], ["M9", 137.256, 580.000], ["M9", 137.256, 586.000], ["M9", 177.256, 574.000], ["M9", 177.256, 580.000], ["M9", 177.256, 586.000], ["M9", 217.256, 574.000], ["M9", 217.256, 580.000], ["M9", 217.256, 586.000], ["M9", 17.256, 614.000], ["M9", 17.256, 620.000], ["M9", 17.256, 626.000], ["M9", 57.256, 614.000], ["M9", 57.256, 620.000], ["M9", 57.256, 626.000], ["M9", 97.256, 614.000], ["M9", 97.256, 620.000], ["M9", 97.256, 626.000], ["M9", 137.256, 614.000], ["M9", 137.256, 620.000], ["M9", 137.256, 626.000], ["M9", 177.256, 614.000], ["M9", 177.256, 620.000], ["M9", 177.256, 626.000], ["M9", 217.256, 614.000], ["M9", 217.256, 620.000], ["M9", 217.256, 626.000], ["M9", 17.256, 654.000], ["M9", 17.256, 660.000], ["M9", 17.256, 666.000], ["M9", 57.256, 654.000], ["M9", 57.256, 660.000], ["M9", 57.256, 666.000], ["M9", 97.256, 654.000], ["M9", 97.256, 660.000], ["M9", 97.256, 666.000], ["M9", 137.256, 654.000], ["M9", 137.256, 660.000], ["M9", 137.256, 666.000], ["M9", 177.256, 654.000], ["M9", 177.256, 660.000], ["M9", 177.256, 666.000], ["M9", 217.256, 654.000], ["M9", 217.256, 660.000], ["M9", 217.256, 666.000], ["M9", 17.256, 694.000], ["M9", 17.256, 700.000], ["M9", 17.256, 706.000], ["M9", 57.256, 694.000], ["M9", 57.256, 700.000], ["M9", 57.256, 706.000], ["M9", 97.256, 694.000], ["M9", 97.256, 700.000], ["M9", 97.256, 706.000], ["M9", 137.256, 694.000], ["M9", 137.256, 700.000], ["M9", 137.256, 706.000], ["M9", 177.256, 694.000], ["M9", 177.256, 700.000], ["M9", 177.256, 706.000], ["M9", 217.256, 694.000], ["M9", 217.256, 700.000], ["M9", 217.256, 706.000]]
sources.VSS = [["M9", 27.256, 34.000], ["M9", 27.256, 40.000], ["M9", 27.256, 46.000], ["M9", 67.256, 34.000], ["M9", 67.256, 40.000], ["M9", 67.256, 46.000], ["M9", 107.256, 34.000], ["M9", 107.256, 40.000], ["M9", 107.256, 46.000], ["M9", 147.256, 34.000], ["M9", 147.256, 40.000], ["M9", 147.256, 46.000], ["M9", 187.256, 34.000], ["M9", 187.256, 40.000], ["M9", 187.256, 46.000], ["M9", 227.256, 34.000], ["M9", 227.256, 40.000], ["M9", 227.256, 46.000], ["M9", 27.256, 74.000], ["M9", 27.256, 80.000], ["M9", 27.256, 86.000], ["M9", 67.256, 74.000], ["M9", 67.256, 80.000], ["M9", 67.256, 86.000], ["M9", 107.256, 74.000], ["M9", 107.256, 80.000], ["M9", 107.256, 86.000], ["M9", 147.256, 74.000], ["M9", 147.256, 80.000], ["M9", 147.256, 86.000], ["M9", 187.256, 74.000], ["M9", 187.256, 80.000], ["M9", 187.256, 86.000], ["M9", 227.256, 74.000], ["M9", 227.256, 80.000], ["M9", 227.256, 86.000], ["M9", 27.256, 114.000], ["M9", 27.256, 120.000], ["M9", 27.256, 126.000], ["M9", 67.256, 114.000], ["M9", 67.256, 120.000], ["M9", 67.256, 126.000], ["M9", 107.256, 114.000], ["M9", 107.256, 120.000], ["M9", 107.256, 126.000], ["M9", 147.256, 114.000], ["M9", 147.256, 120.000], ["M9", 147.256, 126.000], ["M9", 187.256, 114.000], ["M9", 187.256, 120.000], ["M9", 187.256, 126.000], ["M9", 227.256, 114.000], ["M9", 227.256, 120.000], ["M9", 227.256, 126.000], ["M9", 27.256, 154.000], ["M9", 27.256, 160.000], ["M9", 27.256, 166.000], ["M9", 67.256, 154.000], ["M9", 67.256, 160.000], ["M9", 67.256, 166.000], ["M9", 107.256, 154.000], ["M9", 107.256, 160.000], ["M9", 107.256, 166.000], ["M9", 147.256, 154.000], ["M9", 147.256, 160.000], ["M9", 147.256, 166.000], ["M9", 187.256, 154.000], ["M9", 187.256, 160.000], ["M9", 187.256, 166.000], ["M9", 227.256, 154.000], ["M9", 227.256, 160.000], ["M9", 227.256, 166.000], ["M9", 27.256, 194.000], ["M9", 27.256, 200.000], ["M9", 27.256, 206.000], ["M9", 67.256, 194.000], ["M9", 67.256, 200.000], ["M9", 67.256, 206.000], ["M9", 107.256, 194.000], ["M9", 107.256, 200.000], ["M9", 107.256, 206.000], ["M9", 147.256, 194.000], ["M9", 147.256, 200.000], ["M9", 147.256, 206.000], ["M9", 187.256, 194.000], ["M9", 187.256, 200.000], ["M9", 187.256, 206.000], ["M9", 227.256, 194.000], ["M9", 227.256, 200.000], ["M9", 227.256, 206.000], ["M9", 27.256, 234.000], ["M9", 27.256, 240.000], ["M9", 27.256, 246.000], ["M9", 67.256, 234.000], ["M9", 67.256, 240.000], ["M9", 67.256, 246.000], ["M9", 107.256, 234.000], ["M9", 107.256, 240.000], ["M9", 107.256, 246.000], ["M9", 147.256, 234.000], ["M9", 147.256, 240.000], ["M9", 147.256, 246.000], ["M9", 187.256, 234.000], ["M9", 187.256, 240.000], ["M9", 187.256, 246.000], ["M9", 227.256, 234.000], ["M9", 227.256, 240.000], ["M9", 227.256, 246.000], ["M9", 27.256, 274.000], ["M9", 27.256, 280.000], ["M9", 27.256, 286.000], ["M9", 67.256, 274.000], ["M9", 67.256, 280.000], ["M9", 67.256, 286.000], ["M9", 107.256, 274.000], ["M9", 107.256, 280.000], ["M9", 107.256, 286.000], ["M9", 147.256, 274.000], ["M9", 147.256, 280.000], ["M9", 147.256, 286.000], ["M9", 187.256, 274.000], ["M9", 187.256, 280.000], ["M9", 187.256, 286.000], ["M9", 227.256, 274.000], ["M9", 227.256, 280.000], ["M9", 227.256, 286.000], ["M9", 27.256, 314.000], ["M9", 27.256, 320.000], ["M9", 27.256, 326.000], ["M9", 67.256, 314.000], ["M9", 67.256, 320.000], ["M9", 67.256, 326.000], ["M9", 107.256, 314.000], ["M9", 107.256, 320.000], ["M9", 107.256, 326.000], ["M9", 147.256, 314.000], ["M9", 147.256, 320.000], ["M9", 147.256, 326.000], ["M9", 187.256, 314.000], ["M9", 187.256, 320.000], ["M9", 187.256, 326.000], ["M9", 227.256, 314.000], ["M9", 227.256, 320.000], ["M9", 227.256, 326.000], ["M9", 27.256, 354.000], ["M9", 27.256, 360.000], ["M9", 27.256, 366.000], ["M9", 67.256, 354.000], ["M9", 67.256, 360.000], ["M9", 67.256, 366.000], ["M9", 107.256, 354.000], ["M9", 107.256, 360.000], ["M9", 107.256, 366.000], ["M9", 147.256, 354.000], ["M9", 147.256, 360.000], ["M9", 147.256, 366.000], ["M9", 187.256, 354.000], ["M9", 187.256, 360.000], ["M9", 187.256, 366.000], ["M9", 227.256, 354.000], ["M9", 227.256, 360.000], ["M9", 227.256, 366.000], ["M9", 27.256, 394.000], ["M9", 27.256, 400.000], ["M9", 27.256, 406.000], ["M9", 67.256, 394.000], ["M9", 67.256, 400.000], ["M9", 67.256, 406.000], ["M9", 107.256, 394.000], ["M9", 107.256, 400.000], ["M9", 107.256, 406.000], ["M9", 147.256, 394.000], ["M9", 147.256, 400.000], ["M9", 147.256, 406.000], ["M9", 187.256, 394.000], ["M9", 187.256, 400.000], ["M9", 187.256, 406.000], ["M9", 227.256, 394.000], ["M9", 227.256, 400.000], ["M9", 227.256, 406.000], ["M9", 27.256, 434.000], ["M9", 27.256, 440.000], ["M9", 27.256, 446.000], ["M9", 67.256, 434.000], ["M9", 67.256, 440.000], ["M9", 67.256, 446.000], ["M9", 107.256, 434.000], ["M9", 107.256, 440.000], ["M9", 107.256, 446.000], ["M9", 147.256, 434.000], ["M9", 147.256, 440.000], ["M9", 147.256, 446.000], ["M9", 187.256, 434.000], ["M9", 187.256, 440.000], ["M9", 187.256, 446.000], ["M9", 227.256, 434.000], ["M9", 227.256, 440.000], ["M9", 227.256, 446.000], ["M9", 27.256, 474.000], ["M9", 27.256, 480.000], ["M9", 27.256, 486.000], ["M9", 67.256, 474.000], ["M9", 67.256, 480.000], ["M9", 67.256, 486.000], ["M9", 107.256, 474.000], ["M9", 107.256, 480.000], ["M9", 107.256, 486.000], ["M9", 147.256, 474.000], ["M9", 147.256, 480.000], ["M9", 147.256, 486.000], ["M9", 187.256, 474.000], ["M9", 187.256, 480.000], ["M9", 187.256, 486.000], ["M9", 227.256, 474.000], ["M9", 227.256, 480.000], ["M9", 227.256, 486.000], ["M9", 27.256, 514.000], ["M9", 27.256, 520.000], ["M9", 27.256, 526.000], ["M9", 67.256, 514.000], ["M9", 67.256, 520.000], ["M9", 67.256, 526.000], ["M9", 107.256, 514.000], ["M9", 107.256, 520.000], ["M9", 107.256, 526.000], ["M9", 147.256, 514.000], ["M9", 147.256, 520.000], ["M9", 147.256, 526.000], ["M9", 187.256, 514.000], ["M9", 187.256, 520.000], ["M9", 187.256, 526.000], ["M9", 227.256, 514.000], ["M9", 227.256, 520.000], ["M9", 227.256, 526.000], ["M9", 27.256, 554.000], ["M9", 27.256, 560.000], ["M9", 27.256, 566.000], ["M9", 67.256, 554.000], ["M9", 67.256, 560.000], ["M9", 67.256, 566.000], ["M9", 107.256, 554.000], ["M9", 107.256, 560.000], ["M9", 107.256, 566.000], ["M9", 147.256, 554.000], ["M9", 147.256, 560.000], ["M9", 147.256, 566.000], ["M9", 187.256, 554.000], ["M9", 187.256, 560.000], ["M9", 187.256, 566.000], ["M9", 227.256, 554.000], ["M9", 227.256, 560.000], ["M9", 227.256, 566.000], ["M9", 27.256, 594.000], ["M9", 27.256, 600.000], ["M9", 27.256, 606.000], ["M9", 67.256, 594.000], ["M9", 67.256, 600.000], ["M9", 67.256, 606.000], ["M9", 107.256, 594.000], ["M9", 107.256, 600.000], ["M9", 107.256, 606.000], ["M9", 147.256, 594.000], ["M9", 147.256, 600.000], ["M9", 147.256, 606.000], ["M9", 187.256, 594.000], ["M9", 187.256, 600.000], ["M9", 187.256, 606.000], ["M9", 227.256, 594.000], ["M9", 227.256, 600.000], ["M9", 227.256, 606.000], ["M9", 27.256, 634.000], ["M9", 27.256, 640.000], ["M9", 27.256, 646.000], ["M9", 67.256, 634.000], ["M9", 67.256, 640.000], ["M9", 67.256, 646.000], ["M9", 107.256, 634.000], ["M9", 107.256, 640.000], ["M9", 107.256, 646.000], ["M9", 147.256, 634.000], ["M9", 147.256, 640.000], ["M9", 147.256, 646.000], ["M9", 187.256, 634.000], ["M9", 187.256, 640.000], ["M9", 187.256, 646.000], ["M9", 227.256, 634.000], ["M9", 227.256, 640.000], ["M9", 227.256, 646.000], ["M9", 27.256, 674.000], ["M9", 27.256, 680.000], ["M9", 27.256, 686.000], ["M9", 67.256, 674.000], ["M9", 67.256, 680.000], ["M9", 67.256, 686.000], ["M9", 107.256, 674.000], ["M9", 107.256, 680.000], ["M9", 107.256, 686.000], ["M9", 147.256, 674.000], ["M9", 147.256, 680.000], ["M9", 147.256, 686.000], ["M9", 187.256, 674.000], ["M9", 187.256, 680.000], ["M9", 187.256, 686.000], ["M9", 227.256, 674.000], ["M9", 227.256, 680.000], ["M9", 227.256, 686.000]]
