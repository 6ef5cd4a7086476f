include = "signoff/bsc_top.limits.toml"
design = "eco/design.json"

[files]
synth = "build/bsc_eco/synth/1_synth.v"
odb = "build/bsc_eco/6_final.odb"
gds = "build/bsc_eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bsc_slice"
lef = "build/bsc_slice/bsc_slice.lef"
gds = "build/bsc_slice/6_final.gds"
lib = { slow = "build/bsc_slice/bsc_slice_SS.lib", typical = "build/bsc_slice/bsc_slice_TT.lib", fast = "build/bsc_slice/bsc_slice_FF.lib" }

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

[frozen]
start = "build/bsc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 gates the TIMING decode with a range test built from the spine's spare cells, with no cell added, moved or resized. Only the patch's own nets are routed again, on M1 to M5; eleven of them lose the M6 and M7 segments of their taped-out route, so M1 to M7 and V1 to V6 change and the layers above stay as taped out"

[power]
# bumps written by flow/bsc_top/floorplan.tcl (build/bsc_top/bumps.toml), which
# stops when these differ from its grid
sources.VDD = [["M9", 19.072, 14.000], ["M9", 19.072, 20.000], ["M9", 19.072, 26.000], ["M9", 59.072, 14.000], ["M9", 59.072, 20.000], ["M9", 59.072, 26.000], ["M9", 99.072, 14.000], ["M9", 99.072, 20.000], ["M9", 99.072, 26.000], ["M9", 139.072, 14.000], ["M9", 139.072, 20.000], ["M9", 139.072, 26.000], ["M9", 179.072, 14.000], ["M9", 179.072, 20.000], ["M9", 179.072, 26.000], ["M9", 219.072, 14.000], ["M9", 219.072, 20.000], ["M9", 219.072, 26.000], ["M9", 19.072, 54.000], ["M9", 19.072, 60.000], ["M9", 19.072, 66.000], ["M9", 59.072, 54.000], ["M9", 59.072, 60.000], ["M9", 59.072, 66.000], ["M9", 99.072, 54.000], ["M9", 99.072, 60.000], ["M9", 99.072, 66.000], ["M9", 139.072, 54.000], ["M9", 139.072, 60.000], ["M9", 139.072, 66.000], ["M9", 179.072, 54.000], ["M9", 179.072, 60.000], ["M9", 179.072, 66.000], ["M9", 219.072, 54.000], ["M9", 219.072, 60.000], ["M9", 219.072, 66.000], ["M9", 19.072, 94.000], ["M9", 19.072, 100.000], ["M9", 19.072, 106.000], ["M9", 59.072, 94.000], ["M9", 59.072, 100.000], ["M9", 59.072, 106.000], ["M9", 99.072, 94.000], ["M9", 99.072, 100.000], ["M9", 99.072, 106.000], ["M9", 139.072, 94.000], ["M9", 139.072, 100.000], ["M9", 139.072, 106.000], ["M9", 179.072, 94.000], ["M9", 179.072, 100.000], ["M9", 179.072, 106.000], ["M9", 219.072, 94.000], ["M9", 219.072, 100.000], ["M9", 219.072, 106.000], ["M9", 19.072, 134.000], ["M9", 19.072, 140.000], ["M9", 19.072, 146.000], ["M9", 59.072, 134.000], ["M9", 59.072, 140.000], ["M9", 59.072, 146.000], ["M9", 99.072, 134.000], ["M9", 99.072, 140.000], ["M9", 99.072, 146.000], ["M9", 139.072, 134.000], ["M9", 139.072, 140.000], ["M9", 139.072, 146.000], ["M9", 179.072, 134.000], ["M9", 179.072, 140.000], ["M9", 179.072, 146.000], ["M9", 219.072, 134.000], ["M9", 219.072, 140.000], ["M9", 219.072, 146.000], ["M9", 19.072, 174.000], ["M9", 19.072, 180.000], ["M9", 19.072, 186.000], ["M9", 59.072, 174.000], ["M9", 59.072, 180.000], ["M9", 59.072, 186.000], ["M9", 99.072, 174.000], ["M9", 99.072, 180.000], ["M9", 99.072, 186.000], ["M9", 139.072, 174.000], ["M9", 139.072, 180.000], ["M9", 139.072, 186.000], ["M9", 179.072, 174.000], ["M9", 179.072, 180.000], ["M9", 179.072, 186.000], ["M9", 219.072, 174.000], ["M9", 219.072, 180.000], ["M9", 219.072, 186.000], ["M9", 19.072, 214.000], ["M9", 19.072, 220.000], ["M9", 19.072, 226.000], ["M9", 59.072, 214.000], ["M9", 59.072, 220.000], ["M9", 59.072, 226.000], ["M9", 99.072, 214.000], ["M9", 99.072, 220.000], ["M9", 99.072, 226.000], ["M9", 139.072, 214.000], ["M9", 139.072, 220.000], ["M9", 139.072, 226.000], ["M9", 179.072, 214.000], ["M9", 179.072, 220.000], ["M9", 179.072, 226.000], ["M9", 219.072, 214.000], ["M9", 219.072, 220.000], ["M9", 219.072, 226.000], ["M9", 19.072, 254.000], ["M9", 19.072, 260.000], ["M9", 19.072, 266.000], ["M9", 59.072, 254.000], ["M9", 59.072, 260.000], ["M9", 59.072, 266.000], ["M9", 99.072, 254.000], ["M9", 99.072, 260.000], ["M9", 99.072, 266.000], ["M9", 139.072, 254.000], ["M9", 139.072, 260.000], ["M9", 139.072, 266.000], ["M9", 179.072, 254.000], ["M9", 179.072, 260.000], ["M9", 179.072, 266.000], ["M9", 219.072, 254.000], ["M9", 219.072, 260.000], ["M9", 219.072, 266.000], ["M9", 19.072, 294.000], ["M9", 19.072, 300.000], ["M9", 19.072, 306.000], ["M9", 59.072, 294.000], ["M9", 59.072, 300.000], ["M9", 59.072, 306.000], ["M9", 99.072, 294.000], ["M9", 99.072, 300.000], ["M9", 99.072, 306.000], ["M9", 139.072, 294.000], ["M9", 139.072, 300.000], ["M9", 139.072, 306.000], ["M9", 179.072, 294.000], ["M9", 179.072, 300.000], ["M9", 179.072, 306.000], ["M9", 219.072, 294.000], ["M9", 219.072, 300.000], ["M9", 219.072, 306.000], ["M9", 19.072, 334.000], ["M9", 19.072, 340.000], ["M9", 19.072, 346.000], ["M9", 59.072, 334.000], ["M9", 59.072, 340.000], ["M9", 59.072, 346.000], ["M9", 99.072, 334.000], ["M9", 99.072, 340.000], ["M9", 99.072, 346.000], ["M9", 139.072, 334.000], ["M9", 139.072, 340.000], ["M9", 139.072, 346.000], ["M9", 179.072, 334.000], ["M9", 179.072, 340.000], ["M9", 179.072, 346.000], ["M9", 219.072, 334.000], ["M9", 219.072, 340.000], ["M9", 219.072, 346.000], ["M9", 19.072, 374.000], ["M9", 19.072, 380.000], ["M9", 19.072, 386.000], ["M9", 59.072, 374.000], ["M9", 59.072, 380.000], ["M9", 59.072, 386.000], ["M9", 99.072, 374.000], ["M9", 99.072, 380.000], ["M9", 99.072, 386.000], ["M9", 139.072, 374.000], ["M9", 139.072, 380.000], ["M9", 139.072, 386.000], ["M9", 179.072, 374.000], ["M9", 179.072, 380.000], ["M9", 179.072, 386.000], ["M9", 219.072, 374.000], ["M9", 219.072, 380.000], ["M9", 219.072, 386.000], ["M9", 19.072, 414.000], ["M9", 19.072, 420.000], ["M9", 19.072, 426.000], ["M9", 59.072, 414.000], ["M9", 59.072, 420.000], ["M9", 59.072, 426.000], ["M9", 99.072, 414.000], ["M9", 99.072, 420.000], ["M9", 99.072, 426.000], ["M9", 139.072, 414.000], ["M9", 139.072, 420.000], ["M9", 139.072, 426.000], ["M9", 179.072, 414.000], ["M9", 179.072, 420.000], ["M9", 179.072, 426.000], ["M9", 219.072, 414.000], ["M9", 219.072, 420.000], ["M9", 219.072, 426.000], ["M9", 19.072, 454.000], ["M9", 19.072, 460.000], ["M9", 19.072, 466.000], ["M9", 59.072, 454.000], ["M9", 59.072, 460.000], ["M9", 59.072, 466.000], ["M9", 99.072, 454.000], ["M9", 99.072, 460.000], ["M9", 99.072, 466.000], ["M9", 139.072, 454.000], ["M9", 139.072, 460.000], ["M9", 139.072, 466.000], ["M9", 179.072, 454.000], ["M9", 179.072, 460.000], ["M9", 179.072, 466.000], ["M9", 219.072, 454.000], ["M9", 219.072, 460.000], ["M9", 219.072, 466.000], ["M9", 19.072, 494.000], ["M9", 19.072, 500.000], ["M9", 19.072, 506.000], ["M9", 59.072, 494.000], ["M9", 59.072, 500.000], ["M9", 59.072, 506.000], ["M9", 99.072, 494.000], ["M9", 99.072, 500.000], ["M9", 99.072, 506.000], ["M9", 139.072, 494.000], ["M9", 139.072, 500.000], ["M9", 139.072, 506.000], ["M9", 179.072, 494.000], ["M9", 179.072, 500.000], ["M9", 179.072, 506.000], ["M9", 219.072, 494.000], ["M9", 219.072, 500.000], ["M9", 219.072, 506.000], ["M9", 19.072, 534.000], ["M9", 19.072, 540.000], ["M9", 19.072, 546.000], ["M9", 59.072, 534.000], ["M9", 59.072, 540.000], ["M9", 59.072, 546.000], ["M9", 99.072, 534.000], ["M9", 99.072, 540.000], ["M9", 99.072, 546.000], ["M9", 139.072, 534.000], ["M9", 139.072, 540.000], ["M9", 139.072, 546.000], ["M9", 179.072, 534.000], ["M9", 179.072, 540.000], ["M9", 179.072, 546.000], ["M9", 219.072, 534.000], ["M9", 219.072, 540.000], ["M9", 219.072, 546.000], ["M9", 19.072, 574.000], ["M9", 19.072, 580.000], ["M9", 19.072, 586.000], ["M9", 59.072, 574.000], ["M9", 59.072, 580.000], ["M9", 59.072, 586.000], ["M9", 99.072, 574.000], ["M9", 99.072, 580.000], ["M9", 99.072, 586.000], ["M9", 139.072, 574.000], ["M9", 139.072, 580.000], ["M9", 139.072, 586.000], ["M9", 179.072, 574.000], ["M9", 179.072, 580.000], ["M9", 179.072, 586.000], ["M9", 219.072, 574.000], ["M9", 219.072, 580.000], ["M9", 219.072, 586.000], ["M9", 19.072, 614.000], ["M9", 19.072, 620.000], ["M9", 19.072, 626.000], ["M9", 59.072, 614.000], ["M9", 59.072, 620.000], ["M9", 59.072, 626.000], ["M9", 99.072, 614.000], ["M9", 99.072, 620.000], ["M9", 99.072, 626.000], ["M9", 139.072, 614.000], ["M9", 139.072, 620.000], ["M9", 139.072, 626.000], ["M9", 179.072, 614.000], ["M9", 179.072, 620.000], ["M9", 179.072, 626.000], ["M9", 219.072, 614.000], ["M9", 219.072, 620.000], ["M9", 219.072, 626.000], ["M9", 19.072, 654.000], ["M9", 19.072, 660.000], ["M9", 19.072, 666.000], ["M9", 59.072, 654.000], ["M9", 59.072, 660.000], ["M9", 59.072, 666.000], ["M9", 99.072, 654.000], ["M9", 99.072, 660.000], ["M9", 99.072, 666.000], ["M9", 139.072, 654.000], ["M9", 139.072, 660.000], ["M9", 139.072, 666.000], ["M9", 179.072, 654.000], ["M9", 179.072, 660.000], ["M9", 179.072, 666.000], ["M9", 219.072, 654.000], ["M9", 219.072, 660.000], ["M9", 219.072, 666.000], ["M9", 19.072, 694.000], ["M9", 19.072, 700.000], ["M9", 19.072, 706.000], ["M9", 59.072, 694.000], ["M9", 59.072, 700.000], ["M9", 59.072, 706.000], ["M9", 99.072, 694.000], ["M9", 99.072, 700.000], ["M9", 99.072, 706.000], ["M9", 139.072, 694.000], ["M9", 139.072, 700.000], ["M9", 139.072, 706.000], ["M9", 179.072, 694.000], ["M9", 179.072, 700.000], ["M9", 179.072, 706.000], ["M9", 219.072, 694.000], ["M9", 219.072, 700.000], ["M9", 219.072, 706.000]]
sources.VSS = [["M9", 9.072, 34.000], ["M9", 9.072, 40.000], ["M9", 9.072, 46.000], ["M9", 49.072, 34.000], ["M9", 49.072, 40.000], ["M9", 49.072, 46.000], ["M9", 89.072, 34.000], ["M9", 89.072, 40.000], ["M9", 89.072, 46.000], ["M9", 129.072, 34.000], ["M9", 129.072, 40.000], ["M9", 129.072, 46.000], ["M9", 169.072, 34.000], ["M9", 169.072, 40.000], ["M9", 169.072, 46.000], ["M9", 209.072, 34.000], ["M9", 209.072, 40.000], ["M9", 209.072, 46.000], ["M9", 9.072, 74.000], ["M9", 9.072, 80.000], ["M9", 9.072, 86.000], ["M9", 49.072, 74.000], ["M9", 49.072, 80.000], ["M9", 49.072, 86.000], ["M9", 89.072, 74.000], ["M9", 89.072, 80.000], ["M9", 89.072, 86.000], ["M9", 129.072, 74.000], ["M9", 129.072, 80.000], ["M9", 129.072, 86.000], ["M9", 169.072, 74.000], ["M9", 169.072, 80.000], ["M9", 169.072, 86.000], ["M9", 209.072, 74.000], ["M9", 209.072, 80.000], ["M9", 209.072, 86.000], ["M9", 9.072, 114.000], ["M9", 9.072, 120.000], ["M9", 9.072, 126.000], ["M9", 49.072, 114.000], ["M9", 49.072, 120.000], ["M9", 49.072, 126.000], ["M9", 89.072, 114.000], ["M9", 89.072, 120.000], ["M9", 89.072, 126.000], ["M9", 129.072, 114.000], ["M9", 129.072, 120.000], ["M9", 129.072, 126.000], ["M9", 169.072, 114.000], ["M9", 169.072, 120.000], ["M9", 169.072, 126.000], ["M9", 209.072, 114.000], ["M9", 209.072, 120.000], ["M9", 209.072, 126.000], ["M9", 9.072, 154.000], ["M9", 9.072, 160.000], ["M9", 9.072, 166.000], ["M9", 49.072, 154.000], ["M9", 49.072, 160.000], ["M9", 49.072, 166.000], ["M9", 89.072, 154.000], ["M9", 89.072, 160.000], ["M9", 89.072, 166.000], ["M9", 129.072, 154.000], ["M9", 129.072, 160.000], ["M9", 129.072, 166.000], ["M9", 169.072, 154.000], ["M9", 169.072, 160.000], ["M9", 169.072, 166.000], ["M9", 209.072, 154.000], ["M9", 209.072, 160.000], ["M9", 209.072, 166.000], ["M9", 9.072, 194.000], ["M9", 9.072, 200.000], ["M9", 9.072, 206.000], ["M9", 49.072, 194.000], ["M9", 49.072, 200.000], ["M9", 49.072, 206.000], ["M9", 89.072, 194.000], ["M9", 89.072, 200.000], ["M9", 89.072, 206.000], ["M9", 129.072, 194.000], ["M9", 129.072, 200.000], ["M9", 129.072, 206.000], ["M9", 169.072, 194.000], ["M9", 169.072, 200.000], ["M9", 169.072, 206.000], ["M9", 209.072, 194.000], ["M9", 209.072, 200.000], ["M9", 209.072, 206.000], ["M9", 9.072, 234.000], ["M9", 9.072, 240.000], ["M9", 9.072, 246.000], ["M9", 49.072, 234.000], ["M9", 49.072, 240.000], ["M9", 49.072, 246.000], ["M9", 89.072, 234.000], ["M9", 89.072, 240.000], ["M9", 89.072, 246.000], ["M9", 129.072, 234.000], ["M9", 129.072, 240.000], ["M9", 129.072, 246.000], ["M9", 169.072, 234.000], ["M9", 169.072, 240.000], ["M9", 169.072, 246.000], ["M9", 209.072, 234.000], ["M9", 209.072, 240.000], ["M9", 209.072, 246.000], ["M9", 9.072, 274.000], ["M9", 9.072, 280.000], ["M9", 9.072, 286.000], ["M9", 49.072, 274.000], ["M9", 49.072, 280.000], ["M9", 49.072, 286.000], ["M9", 89.072, 274.000], ["M9", 89.072, 280.000], ["M9", 89.072, 286.000], ["M9", 129.072, 274.000], ["M9", 129.072, 280.000], ["M9", 129.072, 286.000], ["M9", 169.072, 274.000], ["M9", 169.072, 280.000], ["M9", 169.072, 286.000], ["M9", 209.072, 274.000], ["M9", 209.072, 280.000], ["M9", 209.072, 286.000], ["M9", 9.072, 314.000], ["M9", 9.072, 320.000], ["M9", 9.072, 326.000], ["M9", 49.072, 314.000], ["M9", 49.072, 320.000], ["M9", 49.072, 326.000], ["M9", 89.072, 314.000], ["M9", 89.072, 320.000], ["M9", 89.072, 326.000], ["M9", 129.072, 314.000], ["M9", 129.072, 320.000], ["M9", 129.072, 326.000], ["M9", 169.072, 314.000], ["M9", 169.072, 320.000], ["M9", 169.072, 326.000], ["M9", 209.072, 314.000], ["M9", 209.072, 320.000], ["M9", 209.072, 326.000], ["M9", 9.072, 354.000], ["M9", 9.072, 360.000], ["M9", 9.072, 366.000], ["M9", 49.072, 354.000], ["M9", 49.072, 360.000], ["M9", 49.072, 366.000], ["M9", 89.072, 354.000], ["M9", 89.072, 360.000], ["M9", 89.072, 366.000], ["M9", 129.072, 354.000], ["M9", 129.072, 360.000], ["M9", 129.072, 366.000], ["M9", 169.072, 354.000], ["M9", 169.072, 360.000], ["M9", 169.072, 366.000], ["M9", 209.072, 354.000], ["M9", 209.072, 360.000], ["M9", 209.072, 366.000], ["M9", 9.072, 394.000], ["M9", 9.072, 400.000], ["M9", 9.072, 406.000], ["M9", 49.072, 394.000], ["M9", 49.072, 400.000], ["M9", 49.072, 406.000], ["M9", 89.072, 394.000], ["M9", 89.072, 400.000], ["M9", 89.072, 406.000], ["M9", 129.072, 394.000], ["M9", 129.072, 400.000], ["M9", 129.072, 406.000], ["M9", 169.072, 394.000], ["M9", 169.072, 400.000], ["M9", 169.072, 406.000], ["M9", 209.072, 394.000], ["M9", 209.072, 400.000], ["M9", 209.072, 406.000], ["M9", 9.072, 434.000], ["M9", 9.072, 440.000], ["M9", 9.072, 446.000], ["M9", 49.072, 434.000], ["M9", 49.072, 440.000], ["M9", 49.072, 446.000], ["M9", 89.072, 434.000], ["M9", 89.072, 440.000], ["M9", 89.072, 446.000], ["M9", 129.072, 434.000], ["M9", 129.072, 440.000], ["M9", 129.072, 446.000], ["M9", 169.072, 434.000], ["M9", 169.072, 440.000], ["M9", 169.072, 446.000], ["M9", 209.072, 434.000], ["M9", 209.072, 440.000], ["M9", 209.072, 446.000], ["M9", 9.072, 474.000], ["M9", 9.072, 480.000], ["M9", 9.072, 486.000], ["M9", 49.072, 474.000], ["M9", 49.072, 480.000], ["M9", 49.072, 486.000], ["M9", 89.072, 474.000], ["M9", 89.072, 480.000], ["M9", 89.072, 486.000], ["M9", 129.072, 474.000], ["M9", 129.072, 480.000], ["M9", 129.072, 486.000], ["M9", 169.072, 474.000], ["M9", 169.072, 480.000], ["M9", 169.072, 486.000], ["M9", 209.072, 474.000], ["M9", 209.072, 480.000], ["M9", 209.072, 486.000], ["M9", 9.072, 514.000], ["M9", 9.072, 520.000], ["M9", 9.072, 526.000], ["M9", 49.072, 514.000], ["M9", 49.072, 520.000], ["M9", 49.072, 526.000], ["M9", 89.072, 514.000], ["M9", 89.072, 520.000], ["M9", 89.072, 526.000], ["M9", 129.072, 514.000], ["M9", 129.072, 520.000], ["M9", 129.072, 526.000], ["M9", 169.072, 514.000], ["M9", 169.072, 520.000], ["M9", 169.072, 526.000], ["M9", 209.072, 514.000], ["M9", 209.072, 520.000], ["M9", 209.072, 526.000], ["M9", 9.072, 554.000], ["M9", 9.072, 560.000], ["M9", 9.072, 566.000], ["M9", 49.072, 554.000], ["M9", 49.072, 560.000], ["M9", 49.072, 566.000], ["M9", 89.072, 554.000], ["M9", 89.072, 560.000], ["M9", 89.072, 566.000], ["M9", 129.072, 554.000], ["M9", 129.072, 560.000], ["M9", 129.072, 566.000], ["M9", 169.072, 554.000], ["M9", 169.072, 560.000], ["M9", 169.072, 566.000], ["M9", 209.072, 554.000], ["M9", 209.072, 560.000], ["M9", 209.072, 566.000], ["M9", 9.072, 594.000], ["M9", 9.072, 600.000], ["M9", 9.072, 606.000], ["M9", 49.072, 594.000], ["M9", 49.072, 600.000], ["M9", 49.072, 606.000], ["M9", 89.072, 594.000], ["M9", 89.072, 600.000], ["M9", 89.072, 606.000], ["M9", 129.072, 594.000], ["M9", 129.072, 600.000], ["M9", 129.072, 606.000], ["M9", 169.072, 594.000], ["M9", 169.072, 600.000], ["M9", 169.072, 606.000], ["M9", 209.072, 594.000], ["M9", 209.072, 600.000], ["M9", 209.072, 606.000], ["M9", 9.072, 634.000], ["M9", 9.072, 640.000], ["M9", 9.072, 646.000], ["M9", 49.072, 634.000], ["M9", 49.072, 640.000], ["M9", 49.072, 646.000], ["M9", 89.072, 634.000], ["M9", 89.072, 640.000], ["M9", 89.072, 646.000], ["M9", 129.072, 634.000], ["M9", 129.072, 640.000], ["M9", 129.072, 646.000], ["M9", 169.072, 634.000], ["M9", 169.072, 640.000], ["M9", 169.072, 646.000], ["M9", 209.072, 634.000], ["M9", 209.072, 640.000], ["M9", 209.072, 646.000], ["M9", 9.072, 674.000], ["M9", 9.072, 680.000], ["M9", 9.072, 686.000], ["M9", 49.072, 674.000], ["M9", 49.072, 680.000], ["M9", 49.072, 686.000], ["M9", 89.072, 674.000], ["M9", 89.072, 680.000], ["M9", 89.072, 686.000], ["M9", 129.072, 674.000], ["M9", 129.072, 680.000], ["M9", 129.072, 686.000], ["M9", 169.072, 674.000], ["M9", 169.072, 680.000], ["M9", 169.072, 686.000], ["M9", 209.072, 674.000], ["M9", 209.072, 680.000], ["M9", 209.072, 686.000]]
