# Supply feed points of the lane, written by flow/lane/supply_sources.py;
# make the file again with that script, never by hand.
# Made by make PART=cp lane-supply-sources: every crossing of the lane's TopMetal1 straps
# with the top's TopMetal2 straps of the same net over u_lane0, 60.0 um apart, VDD=40.92 VSS=10.92.
[power]
sources.VDD = [
  ["TopMetal1", 43.08, 40.92], ["TopMetal1", 93.48, 40.92], ["TopMetal1", 143.88, 40.92], ["TopMetal1", 194.28, 40.92], ["TopMetal1", 244.68, 40.92], ["TopMetal1", 295.08, 40.92], ["TopMetal1", 345.48, 40.92], ["TopMetal1", 395.88, 40.92], ["TopMetal1", 446.28, 40.92], ["TopMetal1", 496.68, 40.92], ["TopMetal1", 547.08, 40.92], ["TopMetal1", 597.48, 40.92], ["TopMetal1", 647.88, 40.92], ["TopMetal1", 698.28, 40.92], ["TopMetal1", 748.68, 40.92], ["TopMetal1", 799.08, 40.92], ["TopMetal1", 849.48, 40.92],
  ["TopMetal1", 43.08, 100.92], ["TopMetal1", 93.48, 100.92], ["TopMetal1", 143.88, 100.92], ["TopMetal1", 194.28, 100.92], ["TopMetal1", 244.68, 100.92], ["TopMetal1", 295.08, 100.92], ["TopMetal1", 345.48, 100.92], ["TopMetal1", 395.88, 100.92], ["TopMetal1", 446.28, 100.92], ["TopMetal1", 496.68, 100.92], ["TopMetal1", 547.08, 100.92], ["TopMetal1", 597.48, 100.92], ["TopMetal1", 647.88, 100.92], ["TopMetal1", 698.28, 100.92], ["TopMetal1", 748.68, 100.92], ["TopMetal1", 799.08, 100.92], ["TopMetal1", 849.48, 100.92],
  ["TopMetal1", 43.08, 160.92], ["TopMetal1", 93.48, 160.92], ["TopMetal1", 143.88, 160.92], ["TopMetal1", 194.28, 160.92], ["TopMetal1", 244.68, 160.92], ["TopMetal1", 295.08, 160.92], ["TopMetal1", 345.48, 160.92], ["TopMetal1", 395.88, 160.92], ["TopMetal1", 446.28, 160.92], ["TopMetal1", 496.68, 160.92], ["TopMetal1", 547.08, 160.92], ["TopMetal1", 597.48, 160.92], ["TopMetal1", 647.88, 160.92], ["TopMetal1", 698.28, 160.92], ["TopMetal1", 748.68, 160.92], ["TopMetal1", 799.08, 160.92], ["TopMetal1", 849.48, 160.92],
  ["TopMetal1", 43.08, 220.92], ["TopMetal1", 93.48, 220.92], ["TopMetal1", 143.88, 220.92], ["TopMetal1", 194.28, 220.92], ["TopMetal1", 244.68, 220.92], ["TopMetal1", 295.08, 220.92], ["TopMetal1", 345.48, 220.92], ["TopMetal1", 395.88, 220.92], ["TopMetal1", 446.28, 220.92], ["TopMetal1", 496.68, 220.92], ["TopMetal1", 547.08, 220.92], ["TopMetal1", 597.48, 220.92], ["TopMetal1", 647.88, 220.92], ["TopMetal1", 698.28, 220.92], ["TopMetal1", 748.68, 220.92], ["TopMetal1", 799.08, 220.92], ["TopMetal1", 849.48, 220.92],
  ["TopMetal1", 43.08, 280.92], ["TopMetal1", 93.48, 280.92], ["TopMetal1", 143.88, 280.92], ["TopMetal1", 194.28, 280.92], ["TopMetal1", 244.68, 280.92], ["TopMetal1", 295.08, 280.92], ["TopMetal1", 345.48, 280.92], ["TopMetal1", 395.88, 280.92], ["TopMetal1", 446.28, 280.92], ["TopMetal1", 496.68, 280.92], ["TopMetal1", 547.08, 280.92], ["TopMetal1", 597.48, 280.92], ["TopMetal1", 647.88, 280.92], ["TopMetal1", 698.28, 280.92], ["TopMetal1", 748.68, 280.92], ["TopMetal1", 799.08, 280.92], ["TopMetal1", 849.48, 280.92],
  ["TopMetal1", 43.08, 340.92], ["TopMetal1", 93.48, 340.92], ["TopMetal1", 143.88, 340.92], ["TopMetal1", 194.28, 340.92], ["TopMetal1", 244.68, 340.92], ["TopMetal1", 295.08, 340.92], ["TopMetal1", 345.48, 340.92], ["TopMetal1", 395.88, 340.92], ["TopMetal1", 446.28, 340.92], ["TopMetal1", 496.68, 340.92], ["TopMetal1", 547.08, 340.92], ["TopMetal1", 597.48, 340.92], ["TopMetal1", 647.88, 340.92], ["TopMetal1", 698.28, 340.92], ["TopMetal1", 748.68, 340.92], ["TopMetal1", 799.08, 340.92], ["TopMetal1", 849.48, 340.92],
  ["TopMetal1", 43.08, 400.92], ["TopMetal1", 93.48, 400.92], ["TopMetal1", 143.88, 400.92], ["TopMetal1", 194.28, 400.92], ["TopMetal1", 244.68, 400.92], ["TopMetal1", 295.08, 400.92], ["TopMetal1", 345.48, 400.92], ["TopMetal1", 395.88, 400.92], ["TopMetal1", 446.28, 400.92], ["TopMetal1", 496.68, 400.92], ["TopMetal1", 547.08, 400.92], ["TopMetal1", 597.48, 400.92], ["TopMetal1", 647.88, 400.92], ["TopMetal1", 698.28, 400.92], ["TopMetal1", 748.68, 400.92], ["TopMetal1", 799.08, 400.92], ["TopMetal1", 849.48, 400.92],
  ["TopMetal1", 43.08, 460.92], ["TopMetal1", 93.48, 460.92], ["TopMetal1", 143.88, 460.92], ["TopMetal1", 194.28, 460.92], ["TopMetal1", 244.68, 460.92], ["TopMetal1", 295.08, 460.92], ["TopMetal1", 345.48, 460.92], ["TopMetal1", 395.88, 460.92], ["TopMetal1", 446.28, 460.92], ["TopMetal1", 496.68, 460.92], ["TopMetal1", 547.08, 460.92], ["TopMetal1", 597.48, 460.92], ["TopMetal1", 647.88, 460.92], ["TopMetal1", 698.28, 460.92], ["TopMetal1", 748.68, 460.92], ["TopMetal1", 799.08, 460.92], ["TopMetal1", 849.48, 460.92],
  ["TopMetal1", 43.08, 520.92], ["TopMetal1", 93.48, 520.92], ["TopMetal1", 143.88, 520.92], ["TopMetal1", 194.28, 520.92], ["TopMetal1", 244.68, 520.92], ["TopMetal1", 295.08, 520.92], ["TopMetal1", 345.48, 520.92], ["TopMetal1", 395.88, 520.92], ["TopMetal1", 446.28, 520.92], ["TopMetal1", 496.68, 520.92], ["TopMetal1", 547.08, 520.92], ["TopMetal1", 597.48, 520.92], ["TopMetal1", 647.88, 520.92], ["TopMetal1", 698.28, 520.92], ["TopMetal1", 748.68, 520.92], ["TopMetal1", 799.08, 520.92], ["TopMetal1", 849.48, 520.92],
  ["TopMetal1", 43.08, 580.92], ["TopMetal1", 93.48, 580.92], ["TopMetal1", 143.88, 580.92], ["TopMetal1", 194.28, 580.92], ["TopMetal1", 244.68, 580.92], ["TopMetal1", 259.28, 580.92], ["TopMetal1", 295.08, 580.92], ["TopMetal1", 345.48, 580.92], ["TopMetal1", 395.88, 580.92], ["TopMetal1", 446.28, 580.92], ["TopMetal1", 496.68, 580.92], ["TopMetal1", 547.08, 580.92], ["TopMetal1", 597.48, 580.92], ["TopMetal1", 647.88, 580.92], ["TopMetal1", 698.28, 580.92], ["TopMetal1", 748.68, 580.92], ["TopMetal1", 799.08, 580.92], ["TopMetal1", 849.48, 580.92],
  ["TopMetal1", 43.08, 640.92], ["TopMetal1", 93.48, 640.92], ["TopMetal1", 143.88, 640.92], ["TopMetal1", 194.28, 640.92], ["TopMetal1", 244.68, 640.92], ["TopMetal1", 259.28, 640.92], ["TopMetal1", 295.08, 640.92], ["TopMetal1", 345.48, 640.92], ["TopMetal1", 395.88, 640.92], ["TopMetal1", 446.28, 640.92], ["TopMetal1", 496.68, 640.92], ["TopMetal1", 547.08, 640.92], ["TopMetal1", 597.48, 640.92], ["TopMetal1", 647.88, 640.92], ["TopMetal1", 698.28, 640.92], ["TopMetal1", 748.68, 640.92], ["TopMetal1", 799.08, 640.92], ["TopMetal1", 849.48, 640.92],
]
sources.VSS = [
  ["TopMetal1", 17.88, 10.92], ["TopMetal1", 68.28, 10.92], ["TopMetal1", 118.68, 10.92], ["TopMetal1", 169.08, 10.92], ["TopMetal1", 219.48, 10.92], ["TopMetal1", 269.88, 10.92], ["TopMetal1", 320.28, 10.92], ["TopMetal1", 370.68, 10.92], ["TopMetal1", 421.08, 10.92], ["TopMetal1", 471.48, 10.92], ["TopMetal1", 521.88, 10.92], ["TopMetal1", 572.28, 10.92], ["TopMetal1", 622.68, 10.92], ["TopMetal1", 673.08, 10.92], ["TopMetal1", 723.48, 10.92], ["TopMetal1", 773.88, 10.92], ["TopMetal1", 824.28, 10.92], ["TopMetal1", 874.68, 10.92],
  ["TopMetal1", 17.88, 70.92], ["TopMetal1", 68.28, 70.92], ["TopMetal1", 118.68, 70.92], ["TopMetal1", 169.08, 70.92], ["TopMetal1", 219.48, 70.92], ["TopMetal1", 269.88, 70.92], ["TopMetal1", 320.28, 70.92], ["TopMetal1", 370.68, 70.92], ["TopMetal1", 421.08, 70.92], ["TopMetal1", 471.48, 70.92], ["TopMetal1", 521.88, 70.92], ["TopMetal1", 572.28, 70.92], ["TopMetal1", 622.68, 70.92], ["TopMetal1", 673.08, 70.92], ["TopMetal1", 723.48, 70.92], ["TopMetal1", 773.88, 70.92], ["TopMetal1", 824.28, 70.92], ["TopMetal1", 874.68, 70.92],
  ["TopMetal1", 17.88, 130.92], ["TopMetal1", 68.28, 130.92], ["TopMetal1", 118.68, 130.92], ["TopMetal1", 169.08, 130.92], ["TopMetal1", 219.48, 130.92], ["TopMetal1", 269.88, 130.92], ["TopMetal1", 320.28, 130.92], ["TopMetal1", 370.68, 130.92], ["TopMetal1", 421.08, 130.92], ["TopMetal1", 471.48, 130.92], ["TopMetal1", 521.88, 130.92], ["TopMetal1", 572.28, 130.92], ["TopMetal1", 622.68, 130.92], ["TopMetal1", 673.08, 130.92], ["TopMetal1", 723.48, 130.92], ["TopMetal1", 773.88, 130.92], ["TopMetal1", 824.28, 130.92], ["TopMetal1", 874.68, 130.92],
  ["TopMetal1", 17.88, 190.92], ["TopMetal1", 68.28, 190.92], ["TopMetal1", 118.68, 190.92], ["TopMetal1", 169.08, 190.92], ["TopMetal1", 219.48, 190.92], ["TopMetal1", 269.88, 190.92], ["TopMetal1", 320.28, 190.92], ["TopMetal1", 370.68, 190.92], ["TopMetal1", 421.08, 190.92], ["TopMetal1", 471.48, 190.92], ["TopMetal1", 521.88, 190.92], ["TopMetal1", 572.28, 190.92], ["TopMetal1", 622.68, 190.92], ["TopMetal1", 673.08, 190.92], ["TopMetal1", 723.48, 190.92], ["TopMetal1", 773.88, 190.92], ["TopMetal1", 824.28, 190.92], ["TopMetal1", 874.68, 190.92],
  ["TopMetal1", 17.88, 250.92], ["TopMetal1", 68.28, 250.92], ["TopMetal1", 118.68, 250.92], ["TopMetal1", 169.08, 250.92], ["TopMetal1", 219.48, 250.92], ["TopMetal1", 269.88, 250.92], ["TopMetal1", 320.28, 250.92], ["TopMetal1", 370.68, 250.92], ["TopMetal1", 421.08, 250.92], ["TopMetal1", 471.48, 250.92], ["TopMetal1", 521.88, 250.92], ["TopMetal1", 572.28, 250.92], ["TopMetal1", 622.68, 250.92], ["TopMetal1", 673.08, 250.92], ["TopMetal1", 723.48, 250.92], ["TopMetal1", 773.88, 250.92], ["TopMetal1", 824.28, 250.92], ["TopMetal1", 874.68, 250.92],
  ["TopMetal1", 17.88, 310.92], ["TopMetal1", 68.28, 310.92], ["TopMetal1", 118.68, 310.92], ["TopMetal1", 169.08, 310.92], ["TopMetal1", 219.48, 310.92], ["TopMetal1", 269.88, 310.92], ["TopMetal1", 320.28, 310.92], ["TopMetal1", 370.68, 310.92], ["TopMetal1", 421.08, 310.92], ["TopMetal1", 471.48, 310.92], ["TopMetal1", 521.88, 310.92], ["TopMetal1", 572.28, 310.92], ["TopMetal1", 622.68, 310.92], ["TopMetal1", 673.08, 310.92], ["TopMetal1", 723.48, 310.92], ["TopMetal1", 773.88, 310.92], ["TopMetal1", 824.28, 310.92], ["TopMetal1", 874.68, 310.92],
  ["TopMetal1", 17.88, 370.92], ["TopMetal1", 68.28, 370.92], ["TopMetal1", 118.68, 370.92], ["TopMetal1", 169.08, 370.92], ["TopMetal1", 219.48, 370.92], ["TopMetal1", 269.88, 370.92], ["TopMetal1", 320.28, 370.92], ["TopMetal1", 370.68, 370.92], ["TopMetal1", 421.08, 370.92], ["TopMetal1", 471.48, 370.92], ["TopMetal1", 521.88, 370.92], ["TopMetal1", 572.28, 370.92], ["TopMetal1", 622.68, 370.92], ["TopMetal1", 673.08, 370.92], ["TopMetal1", 723.48, 370.92], ["TopMetal1", 773.88, 370.92], ["TopMetal1", 824.28, 370.92], ["TopMetal1", 874.68, 370.92],
  ["TopMetal1", 17.88, 430.92], ["TopMetal1", 68.28, 430.92], ["TopMetal1", 118.68, 430.92], ["TopMetal1", 169.08, 430.92], ["TopMetal1", 219.48, 430.92], ["TopMetal1", 269.88, 430.92], ["TopMetal1", 320.28, 430.92], ["TopMetal1", 370.68, 430.92], ["TopMetal1", 421.08, 430.92], ["TopMetal1", 471.48, 430.92], ["TopMetal1", 521.88, 430.92], ["TopMetal1", 572.28, 430.92], ["TopMetal1", 622.68, 430.92], ["TopMetal1", 673.08, 430.92], ["TopMetal1", 723.48, 430.92], ["TopMetal1", 773.88, 430.92], ["TopMetal1", 824.28, 430.92], ["TopMetal1", 874.68, 430.92],
  ["TopMetal1", 17.88, 490.92], ["TopMetal1", 68.28, 490.92], ["TopMetal1", 118.68, 490.92], ["TopMetal1", 169.08, 490.92], ["TopMetal1", 219.48, 490.92], ["TopMetal1", 269.88, 490.92], ["TopMetal1", 320.28, 490.92], ["TopMetal1", 370.68, 490.92], ["TopMetal1", 421.08, 490.92], ["TopMetal1", 471.48, 490.92], ["TopMetal1", 521.88, 490.92], ["TopMetal1", 572.28, 490.92], ["TopMetal1", 622.68, 490.92], ["TopMetal1", 673.08, 490.92], ["TopMetal1", 723.48, 490.92], ["TopMetal1", 773.88, 490.92], ["TopMetal1", 824.28, 490.92], ["TopMetal1", 874.68, 490.92],
  ["TopMetal1", 17.88, 550.92], ["TopMetal1", 68.28, 550.92], ["TopMetal1", 118.68, 550.92], ["TopMetal1", 169.08, 550.92], ["TopMetal1", 219.48, 550.92], ["TopMetal1", 269.88, 550.92], ["TopMetal1", 320.28, 550.92], ["TopMetal1", 370.68, 550.92], ["TopMetal1", 421.08, 550.92], ["TopMetal1", 471.48, 550.92], ["TopMetal1", 521.88, 550.92], ["TopMetal1", 572.28, 550.92], ["TopMetal1", 622.68, 550.92], ["TopMetal1", 673.08, 550.92], ["TopMetal1", 723.48, 550.92], ["TopMetal1", 773.88, 550.92], ["TopMetal1", 824.28, 550.92], ["TopMetal1", 874.68, 550.92],
  ["TopMetal1", 17.88, 610.92], ["TopMetal1", 68.28, 610.92], ["TopMetal1", 118.68, 610.92], ["TopMetal1", 169.08, 610.92], ["TopMetal1", 219.48, 610.92], ["TopMetal1", 269.88, 610.92], ["TopMetal1", 320.28, 610.92], ["TopMetal1", 370.68, 610.92], ["TopMetal1", 421.08, 610.92], ["TopMetal1", 471.48, 610.92], ["TopMetal1", 521.88, 610.92], ["TopMetal1", 572.28, 610.92], ["TopMetal1", 622.68, 610.92], ["TopMetal1", 673.08, 610.92], ["TopMetal1", 723.48, 610.92], ["TopMetal1", 773.88, 610.92], ["TopMetal1", 824.28, 610.92], ["TopMetal1", 874.68, 610.92],
  ["TopMetal1", 17.88, 670.92], ["TopMetal1", 68.28, 670.92], ["TopMetal1", 118.68, 670.92], ["TopMetal1", 169.08, 670.92], ["TopMetal1", 219.48, 670.92], ["TopMetal1", 269.88, 670.92], ["TopMetal1", 320.28, 670.92], ["TopMetal1", 370.68, 670.92], ["TopMetal1", 421.08, 670.92], ["TopMetal1", 471.48, 670.92], ["TopMetal1", 521.88, 670.92], ["TopMetal1", 572.28, 670.92], ["TopMetal1", 622.68, 670.92], ["TopMetal1", 673.08, 670.92], ["TopMetal1", 723.48, 670.92], ["TopMetal1", 773.88, 670.92], ["TopMetal1", 824.28, 670.92], ["TopMetal1", 874.68, 670.92],
]
