# Supply feed points of the lane, written by flow/lane/supply_sources.py;
# make the file again with that script, never by hand.
# Made by make PART=hr lane-supply-sources: every crossing of the lane's TopMetal1 straps
# with the top's TopMetal2 straps of the same net over u_lane0, 60.0 um apart, VDD=1.20 VSS=31.20.
[power]
sources.VDD = [
  ["TopMetal1", 43.08, 61.20], ["TopMetal1", 93.48, 61.20], ["TopMetal1", 143.88, 61.20], ["TopMetal1", 194.28, 61.20], ["TopMetal1", 244.68, 61.20], ["TopMetal1", 295.08, 61.20], ["TopMetal1", 345.48, 61.20], ["TopMetal1", 395.88, 61.20], ["TopMetal1", 446.28, 61.20], ["TopMetal1", 496.68, 61.20], ["TopMetal1", 547.08, 61.20], ["TopMetal1", 597.48, 61.20], ["TopMetal1", 647.88, 61.20], ["TopMetal1", 698.28, 61.20], ["TopMetal1", 748.68, 61.20], ["TopMetal1", 799.08, 61.20], ["TopMetal1", 849.48, 61.20], ["TopMetal1", 899.88, 61.20],
  ["TopMetal1", 43.08, 121.20], ["TopMetal1", 93.48, 121.20], ["TopMetal1", 143.88, 121.20], ["TopMetal1", 194.28, 121.20], ["TopMetal1", 244.68, 121.20], ["TopMetal1", 295.08, 121.20], ["TopMetal1", 345.48, 121.20], ["TopMetal1", 395.88, 121.20], ["TopMetal1", 446.28, 121.20], ["TopMetal1", 496.68, 121.20], ["TopMetal1", 547.08, 121.20], ["TopMetal1", 597.48, 121.20], ["TopMetal1", 647.88, 121.20], ["TopMetal1", 698.28, 121.20], ["TopMetal1", 748.68, 121.20], ["TopMetal1", 799.08, 121.20], ["TopMetal1", 849.48, 121.20], ["TopMetal1", 899.88, 121.20],
  ["TopMetal1", 43.08, 181.20], ["TopMetal1", 93.48, 181.20], ["TopMetal1", 143.88, 181.20], ["TopMetal1", 194.28, 181.20], ["TopMetal1", 244.68, 181.20], ["TopMetal1", 295.08, 181.20], ["TopMetal1", 345.48, 181.20], ["TopMetal1", 395.88, 181.20], ["TopMetal1", 446.28, 181.20], ["TopMetal1", 496.68, 181.20], ["TopMetal1", 547.08, 181.20], ["TopMetal1", 597.48, 181.20], ["TopMetal1", 647.88, 181.20], ["TopMetal1", 698.28, 181.20], ["TopMetal1", 748.68, 181.20], ["TopMetal1", 799.08, 181.20], ["TopMetal1", 849.48, 181.20], ["TopMetal1", 899.88, 181.20],
  ["TopMetal1", 43.08, 241.20], ["TopMetal1", 93.48, 241.20], ["TopMetal1", 143.88, 241.20], ["TopMetal1", 194.28, 241.20], ["TopMetal1", 244.68, 241.20], ["TopMetal1", 295.08, 241.20], ["TopMetal1", 345.48, 241.20], ["TopMetal1", 395.88, 241.20], ["TopMetal1", 446.28, 241.20], ["TopMetal1", 496.68, 241.20], ["TopMetal1", 547.08, 241.20], ["TopMetal1", 597.48, 241.20], ["TopMetal1", 647.88, 241.20], ["TopMetal1", 698.28, 241.20], ["TopMetal1", 748.68, 241.20], ["TopMetal1", 799.08, 241.20], ["TopMetal1", 849.48, 241.20], ["TopMetal1", 899.88, 241.20],
  ["TopMetal1", 43.08, 301.20], ["TopMetal1", 93.48, 301.20], ["TopMetal1", 143.88, 301.20], ["TopMetal1", 194.28, 301.20], ["TopMetal1", 244.68, 301.20], ["TopMetal1", 295.08, 301.20], ["TopMetal1", 345.48, 301.20], ["TopMetal1", 395.88, 301.20], ["TopMetal1", 446.28, 301.20], ["TopMetal1", 496.68, 301.20], ["TopMetal1", 547.08, 301.20], ["TopMetal1", 597.48, 301.20], ["TopMetal1", 647.88, 301.20], ["TopMetal1", 698.28, 301.20], ["TopMetal1", 748.68, 301.20], ["TopMetal1", 799.08, 301.20], ["TopMetal1", 849.48, 301.20], ["TopMetal1", 899.88, 301.20],
  ["TopMetal1", 43.08, 361.20], ["TopMetal1", 93.48, 361.20], ["TopMetal1", 143.88, 361.20], ["TopMetal1", 194.28, 361.20], ["TopMetal1", 244.68, 361.20], ["TopMetal1", 295.08, 361.20], ["TopMetal1", 345.48, 361.20], ["TopMetal1", 395.88, 361.20], ["TopMetal1", 446.28, 361.20], ["TopMetal1", 496.68, 361.20], ["TopMetal1", 547.08, 361.20], ["TopMetal1", 597.48, 361.20], ["TopMetal1", 647.88, 361.20], ["TopMetal1", 698.28, 361.20], ["TopMetal1", 748.68, 361.20], ["TopMetal1", 799.08, 361.20], ["TopMetal1", 849.48, 361.20], ["TopMetal1", 899.88, 361.20],
  ["TopMetal1", 43.08, 421.20], ["TopMetal1", 93.48, 421.20], ["TopMetal1", 143.88, 421.20], ["TopMetal1", 194.28, 421.20], ["TopMetal1", 244.68, 421.20], ["TopMetal1", 295.08, 421.20], ["TopMetal1", 345.48, 421.20], ["TopMetal1", 395.88, 421.20], ["TopMetal1", 446.28, 421.20], ["TopMetal1", 496.68, 421.20], ["TopMetal1", 547.08, 421.20], ["TopMetal1", 597.48, 421.20], ["TopMetal1", 647.88, 421.20], ["TopMetal1", 698.28, 421.20], ["TopMetal1", 748.68, 421.20], ["TopMetal1", 799.08, 421.20], ["TopMetal1", 849.48, 421.20], ["TopMetal1", 899.88, 421.20],
  ["TopMetal1", 43.08, 481.20], ["TopMetal1", 93.48, 481.20], ["TopMetal1", 143.88, 481.20], ["TopMetal1", 194.28, 481.20], ["TopMetal1", 244.68, 481.20], ["TopMetal1", 295.08, 481.20], ["TopMetal1", 345.48, 481.20], ["TopMetal1", 395.88, 481.20], ["TopMetal1", 446.28, 481.20], ["TopMetal1", 496.68, 481.20], ["TopMetal1", 547.08, 481.20], ["TopMetal1", 597.48, 481.20], ["TopMetal1", 647.88, 481.20], ["TopMetal1", 698.28, 481.20], ["TopMetal1", 748.68, 481.20], ["TopMetal1", 799.08, 481.20], ["TopMetal1", 849.48, 481.20], ["TopMetal1", 899.88, 481.20],
  ["TopMetal1", 43.08, 541.20], ["TopMetal1", 93.48, 541.20], ["TopMetal1", 143.88, 541.20], ["TopMetal1", 194.28, 541.20], ["TopMetal1", 244.68, 541.20], ["TopMetal1", 295.08, 541.20], ["TopMetal1", 345.48, 541.20], ["TopMetal1", 395.88, 541.20], ["TopMetal1", 446.28, 541.20], ["TopMetal1", 496.68, 541.20], ["TopMetal1", 547.08, 541.20], ["TopMetal1", 597.48, 541.20], ["TopMetal1", 647.88, 541.20], ["TopMetal1", 698.28, 541.20], ["TopMetal1", 748.68, 541.20], ["TopMetal1", 799.08, 541.20], ["TopMetal1", 849.48, 541.20], ["TopMetal1", 899.88, 541.20],
  ["TopMetal1", 43.08, 601.20], ["TopMetal1", 93.48, 601.20], ["TopMetal1", 143.88, 601.20], ["TopMetal1", 194.28, 601.20], ["TopMetal1", 244.68, 601.20], ["TopMetal1", 295.08, 601.20], ["TopMetal1", 345.48, 601.20], ["TopMetal1", 395.88, 601.20], ["TopMetal1", 446.28, 601.20], ["TopMetal1", 496.68, 601.20], ["TopMetal1", 547.08, 601.20], ["TopMetal1", 597.48, 601.20], ["TopMetal1", 647.88, 601.20], ["TopMetal1", 698.28, 601.20], ["TopMetal1", 748.68, 601.20], ["TopMetal1", 799.08, 601.20], ["TopMetal1", 849.48, 601.20], ["TopMetal1", 899.88, 601.20],
  ["TopMetal1", 43.08, 661.20], ["TopMetal1", 93.48, 661.20], ["TopMetal1", 143.88, 661.20], ["TopMetal1", 194.28, 661.20], ["TopMetal1", 244.68, 661.20], ["TopMetal1", 295.08, 661.20], ["TopMetal1", 345.48, 661.20], ["TopMetal1", 395.88, 661.20], ["TopMetal1", 446.28, 661.20], ["TopMetal1", 496.68, 661.20], ["TopMetal1", 547.08, 661.20], ["TopMetal1", 597.48, 661.20], ["TopMetal1", 647.88, 661.20], ["TopMetal1", 698.28, 661.20], ["TopMetal1", 748.68, 661.20], ["TopMetal1", 799.08, 661.20], ["TopMetal1", 849.48, 661.20], ["TopMetal1", 899.88, 661.20],
  ["TopMetal1", 43.08, 721.20], ["TopMetal1", 93.48, 721.20], ["TopMetal1", 143.88, 721.20], ["TopMetal1", 194.28, 721.20], ["TopMetal1", 244.68, 721.20], ["TopMetal1", 295.08, 721.20], ["TopMetal1", 345.48, 721.20], ["TopMetal1", 395.88, 721.20], ["TopMetal1", 446.28, 721.20], ["TopMetal1", 496.68, 721.20], ["TopMetal1", 547.08, 721.20], ["TopMetal1", 597.48, 721.20], ["TopMetal1", 647.88, 721.20], ["TopMetal1", 698.28, 721.20], ["TopMetal1", 748.68, 721.20], ["TopMetal1", 799.08, 721.20], ["TopMetal1", 849.48, 721.20], ["TopMetal1", 899.88, 721.20],
  ["TopMetal1", 43.08, 781.20], ["TopMetal1", 93.48, 781.20], ["TopMetal1", 143.88, 781.20], ["TopMetal1", 194.28, 781.20], ["TopMetal1", 244.68, 781.20], ["TopMetal1", 295.08, 781.20], ["TopMetal1", 345.48, 781.20], ["TopMetal1", 395.88, 781.20], ["TopMetal1", 446.28, 781.20], ["TopMetal1", 496.68, 781.20], ["TopMetal1", 547.08, 781.20], ["TopMetal1", 597.48, 781.20], ["TopMetal1", 647.88, 781.20], ["TopMetal1", 698.28, 781.20], ["TopMetal1", 748.68, 781.20], ["TopMetal1", 799.08, 781.20], ["TopMetal1", 849.48, 781.20], ["TopMetal1", 899.88, 781.20],
  ["TopMetal1", 43.08, 841.20], ["TopMetal1", 93.48, 841.20], ["TopMetal1", 143.88, 841.20], ["TopMetal1", 194.28, 841.20], ["TopMetal1", 244.68, 841.20], ["TopMetal1", 295.08, 841.20], ["TopMetal1", 345.48, 841.20], ["TopMetal1", 395.88, 841.20], ["TopMetal1", 446.28, 841.20], ["TopMetal1", 496.68, 841.20], ["TopMetal1", 547.08, 841.20], ["TopMetal1", 597.48, 841.20], ["TopMetal1", 647.88, 841.20], ["TopMetal1", 698.28, 841.20], ["TopMetal1", 748.68, 841.20], ["TopMetal1", 799.08, 841.20], ["TopMetal1", 849.48, 841.20], ["TopMetal1", 899.88, 841.20],
  ["TopMetal1", 43.08, 901.20], ["TopMetal1", 93.48, 901.20], ["TopMetal1", 143.88, 901.20], ["TopMetal1", 194.28, 901.20], ["TopMetal1", 244.68, 901.20], ["TopMetal1", 295.08, 901.20], ["TopMetal1", 345.48, 901.20], ["TopMetal1", 395.88, 901.20], ["TopMetal1", 446.28, 901.20], ["TopMetal1", 496.68, 901.20], ["TopMetal1", 547.08, 901.20], ["TopMetal1", 597.48, 901.20], ["TopMetal1", 647.88, 901.20], ["TopMetal1", 698.28, 901.20], ["TopMetal1", 748.68, 901.20], ["TopMetal1", 799.08, 901.20], ["TopMetal1", 849.48, 901.20], ["TopMetal1", 899.88, 901.20],
  ["TopMetal1", 43.08, 961.20], ["TopMetal1", 93.48, 961.20], ["TopMetal1", 143.88, 961.20], ["TopMetal1", 194.28, 961.20], ["TopMetal1", 244.68, 961.20], ["TopMetal1", 295.08, 961.20], ["TopMetal1", 345.48, 961.20], ["TopMetal1", 395.88, 961.20], ["TopMetal1", 446.28, 961.20], ["TopMetal1", 496.68, 961.20], ["TopMetal1", 547.08, 961.20], ["TopMetal1", 597.48, 961.20], ["TopMetal1", 647.88, 961.20], ["TopMetal1", 698.28, 961.20], ["TopMetal1", 748.68, 961.20], ["TopMetal1", 799.08, 961.20], ["TopMetal1", 849.48, 961.20], ["TopMetal1", 899.88, 961.20],
]
sources.VSS = [
  ["TopMetal1", 17.88, 31.20], ["TopMetal1", 68.28, 31.20], ["TopMetal1", 118.68, 31.20], ["TopMetal1", 169.08, 31.20], ["TopMetal1", 219.48, 31.20], ["TopMetal1", 269.88, 31.20], ["TopMetal1", 320.28, 31.20], ["TopMetal1", 370.68, 31.20], ["TopMetal1", 421.08, 31.20], ["TopMetal1", 471.48, 31.20], ["TopMetal1", 521.88, 31.20], ["TopMetal1", 572.28, 31.20], ["TopMetal1", 622.68, 31.20], ["TopMetal1", 673.08, 31.20], ["TopMetal1", 723.48, 31.20], ["TopMetal1", 773.88, 31.20], ["TopMetal1", 824.28, 31.20], ["TopMetal1", 874.68, 31.20],
  ["TopMetal1", 17.88, 91.20], ["TopMetal1", 68.28, 91.20], ["TopMetal1", 118.68, 91.20], ["TopMetal1", 169.08, 91.20], ["TopMetal1", 219.48, 91.20], ["TopMetal1", 269.88, 91.20], ["TopMetal1", 320.28, 91.20], ["TopMetal1", 370.68, 91.20], ["TopMetal1", 421.08, 91.20], ["TopMetal1", 471.48, 91.20], ["TopMetal1", 521.88, 91.20], ["TopMetal1", 572.28, 91.20], ["TopMetal1", 622.68, 91.20], ["TopMetal1", 673.08, 91.20], ["TopMetal1", 723.48, 91.20], ["TopMetal1", 773.88, 91.20], ["TopMetal1", 824.28, 91.20], ["TopMetal1", 874.68, 91.20],
  ["TopMetal1", 17.88, 151.20], ["TopMetal1", 68.28, 151.20], ["TopMetal1", 118.68, 151.20], ["TopMetal1", 169.08, 151.20], ["TopMetal1", 219.48, 151.20], ["TopMetal1", 269.88, 151.20], ["TopMetal1", 320.28, 151.20], ["TopMetal1", 370.68, 151.20], ["TopMetal1", 421.08, 151.20], ["TopMetal1", 471.48, 151.20], ["TopMetal1", 521.88, 151.20], ["TopMetal1", 572.28, 151.20], ["TopMetal1", 622.68, 151.20], ["TopMetal1", 673.08, 151.20], ["TopMetal1", 723.48, 151.20], ["TopMetal1", 773.88, 151.20], ["TopMetal1", 824.28, 151.20], ["TopMetal1", 874.68, 151.20],
  ["TopMetal1", 17.88, 211.20], ["TopMetal1", 68.28, 211.20], ["TopMetal1", 118.68, 211.20], ["TopMetal1", 169.08, 211.20], ["TopMetal1", 219.48, 211.20], ["TopMetal1", 269.88, 211.20], ["TopMetal1", 320.28, 211.20], ["TopMetal1", 370.68, 211.20], ["TopMetal1", 421.08, 211.20], ["TopMetal1", 471.48, 211.20], ["TopMetal1", 521.88, 211.20], ["TopMetal1", 572.28, 211.20], ["TopMetal1", 622.68, 211.20], ["TopMetal1", 673.08, 211.20], ["TopMetal1", 723.48, 211.20], ["TopMetal1", 773.88, 211.20], ["TopMetal1", 824.28, 211.20], ["TopMetal1", 874.68, 211.20],
  ["TopMetal1", 17.88, 271.20], ["TopMetal1", 68.28, 271.20], ["TopMetal1", 118.68, 271.20], ["TopMetal1", 169.08, 271.20], ["TopMetal1", 219.48, 271.20], ["TopMetal1", 269.88, 271.20], ["TopMetal1", 320.28, 271.20], ["TopMetal1", 370.68, 271.20], ["TopMetal1", 421.08, 271.20], ["TopMetal1", 471.48, 271.20], ["TopMetal1", 521.88, 271.20], ["TopMetal1", 572.28, 271.20], ["TopMetal1", 622.68, 271.20], ["TopMetal1", 673.08, 271.20], ["TopMetal1", 723.48, 271.20], ["TopMetal1", 773.88, 271.20], ["TopMetal1", 824.28, 271.20], ["TopMetal1", 874.68, 271.20],
  ["TopMetal1", 17.88, 331.20], ["TopMetal1", 68.28, 331.20], ["TopMetal1", 118.68, 331.20], ["TopMetal1", 169.08, 331.20], ["TopMetal1", 219.48, 331.20], ["TopMetal1", 269.88, 331.20], ["TopMetal1", 320.28, 331.20], ["TopMetal1", 370.68, 331.20], ["TopMetal1", 421.08, 331.20], ["TopMetal1", 471.48, 331.20], ["TopMetal1", 521.88, 331.20], ["TopMetal1", 572.28, 331.20], ["TopMetal1", 622.68, 331.20], ["TopMetal1", 673.08, 331.20], ["TopMetal1", 723.48, 331.20], ["TopMetal1", 773.88, 331.20], ["TopMetal1", 824.28, 331.20], ["TopMetal1", 874.68, 331.20],
  ["TopMetal1", 17.88, 391.20], ["TopMetal1", 68.28, 391.20], ["TopMetal1", 118.68, 391.20], ["TopMetal1", 169.08, 391.20], ["TopMetal1", 219.48, 391.20], ["TopMetal1", 269.88, 391.20], ["TopMetal1", 320.28, 391.20], ["TopMetal1", 370.68, 391.20], ["TopMetal1", 421.08, 391.20], ["TopMetal1", 471.48, 391.20], ["TopMetal1", 521.88, 391.20], ["TopMetal1", 572.28, 391.20], ["TopMetal1", 622.68, 391.20], ["TopMetal1", 673.08, 391.20], ["TopMetal1", 723.48, 391.20], ["TopMetal1", 773.88, 391.20], ["TopMetal1", 824.28, 391.20], ["TopMetal1", 874.68, 391.20],
  ["TopMetal1", 17.88, 451.20], ["TopMetal1", 68.28, 451.20], ["TopMetal1", 118.68, 451.20], ["TopMetal1", 169.08, 451.20], ["TopMetal1", 219.48, 451.20], ["TopMetal1", 269.88, 451.20], ["TopMetal1", 320.28, 451.20], ["TopMetal1", 370.68, 451.20], ["TopMetal1", 421.08, 451.20], ["TopMetal1", 471.48, 451.20], ["TopMetal1", 521.88, 451.20], ["TopMetal1", 572.28, 451.20], ["TopMetal1", 622.68, 451.20], ["TopMetal1", 673.08, 451.20], ["TopMetal1", 723.48, 451.20], ["TopMetal1", 773.88, 451.20], ["TopMetal1", 824.28, 451.20], ["TopMetal1", 874.68, 451.20],
  ["TopMetal1", 17.88, 511.20], ["TopMetal1", 68.28, 511.20], ["TopMetal1", 118.68, 511.20], ["TopMetal1", 169.08, 511.20], ["TopMetal1", 219.48, 511.20], ["TopMetal1", 269.88, 511.20], ["TopMetal1", 320.28, 511.20], ["TopMetal1", 370.68, 511.20], ["TopMetal1", 421.08, 511.20], ["TopMetal1", 471.48, 511.20], ["TopMetal1", 521.88, 511.20], ["TopMetal1", 572.28, 511.20], ["TopMetal1", 622.68, 511.20], ["TopMetal1", 673.08, 511.20], ["TopMetal1", 723.48, 511.20], ["TopMetal1", 773.88, 511.20], ["TopMetal1", 824.28, 511.20], ["TopMetal1", 874.68, 511.20],
  ["TopMetal1", 17.88, 571.20], ["TopMetal1", 68.28, 571.20], ["TopMetal1", 118.68, 571.20], ["TopMetal1", 169.08, 571.20], ["TopMetal1", 219.48, 571.20], ["TopMetal1", 269.88, 571.20], ["TopMetal1", 320.28, 571.20], ["TopMetal1", 370.68, 571.20], ["TopMetal1", 421.08, 571.20], ["TopMetal1", 471.48, 571.20], ["TopMetal1", 521.88, 571.20], ["TopMetal1", 572.28, 571.20], ["TopMetal1", 622.68, 571.20], ["TopMetal1", 673.08, 571.20], ["TopMetal1", 723.48, 571.20], ["TopMetal1", 773.88, 571.20], ["TopMetal1", 824.28, 571.20], ["TopMetal1", 874.68, 571.20],
  ["TopMetal1", 17.88, 631.20], ["TopMetal1", 68.28, 631.20], ["TopMetal1", 118.68, 631.20], ["TopMetal1", 169.08, 631.20], ["TopMetal1", 219.48, 631.20], ["TopMetal1", 269.88, 631.20], ["TopMetal1", 320.28, 631.20], ["TopMetal1", 370.68, 631.20], ["TopMetal1", 421.08, 631.20], ["TopMetal1", 471.48, 631.20], ["TopMetal1", 521.88, 631.20], ["TopMetal1", 572.28, 631.20], ["TopMetal1", 622.68, 631.20], ["TopMetal1", 673.08, 631.20], ["TopMetal1", 723.48, 631.20], ["TopMetal1", 773.88, 631.20], ["TopMetal1", 824.28, 631.20], ["TopMetal1", 874.68, 631.20],
  ["TopMetal1", 17.88, 691.20], ["TopMetal1", 68.28, 691.20], ["TopMetal1", 118.68, 691.20], ["TopMetal1", 169.08, 691.20], ["TopMetal1", 219.48, 691.20], ["TopMetal1", 269.88, 691.20], ["TopMetal1", 320.28, 691.20], ["TopMetal1", 370.68, 691.20], ["TopMetal1", 421.08, 691.20], ["TopMetal1", 471.48, 691.20], ["TopMetal1", 521.88, 691.20], ["TopMetal1", 572.28, 691.20], ["TopMetal1", 622.68, 691.20], ["TopMetal1", 673.08, 691.20], ["TopMetal1", 723.48, 691.20], ["TopMetal1", 773.88, 691.20], ["TopMetal1", 824.28, 691.20], ["TopMetal1", 874.68, 691.20],
  ["TopMetal1", 17.88, 751.20], ["TopMetal1", 68.28, 751.20], ["TopMetal1", 118.68, 751.20], ["TopMetal1", 169.08, 751.20], ["TopMetal1", 219.48, 751.20], ["TopMetal1", 269.88, 751.20], ["TopMetal1", 320.28, 751.20], ["TopMetal1", 370.68, 751.20], ["TopMetal1", 421.08, 751.20], ["TopMetal1", 471.48, 751.20], ["TopMetal1", 521.88, 751.20], ["TopMetal1", 572.28, 751.20], ["TopMetal1", 622.68, 751.20], ["TopMetal1", 673.08, 751.20], ["TopMetal1", 723.48, 751.20], ["TopMetal1", 773.88, 751.20], ["TopMetal1", 824.28, 751.20], ["TopMetal1", 874.68, 751.20],
  ["TopMetal1", 17.88, 811.20], ["TopMetal1", 68.28, 811.20], ["TopMetal1", 118.68, 811.20], ["TopMetal1", 169.08, 811.20], ["TopMetal1", 219.48, 811.20], ["TopMetal1", 269.88, 811.20], ["TopMetal1", 320.28, 811.20], ["TopMetal1", 370.68, 811.20], ["TopMetal1", 421.08, 811.20], ["TopMetal1", 471.48, 811.20], ["TopMetal1", 521.88, 811.20], ["TopMetal1", 572.28, 811.20], ["TopMetal1", 622.68, 811.20], ["TopMetal1", 673.08, 811.20], ["TopMetal1", 723.48, 811.20], ["TopMetal1", 773.88, 811.20], ["TopMetal1", 824.28, 811.20], ["TopMetal1", 874.68, 811.20],
  ["TopMetal1", 17.88, 871.20], ["TopMetal1", 68.28, 871.20], ["TopMetal1", 118.68, 871.20], ["TopMetal1", 169.08, 871.20], ["TopMetal1", 219.48, 871.20], ["TopMetal1", 269.88, 871.20], ["TopMetal1", 320.28, 871.20], ["TopMetal1", 370.68, 871.20], ["TopMetal1", 421.08, 871.20], ["TopMetal1", 471.48, 871.20], ["TopMetal1", 521.88, 871.20], ["TopMetal1", 572.28, 871.20], ["TopMetal1", 622.68, 871.20], ["TopMetal1", 673.08, 871.20], ["TopMetal1", 723.48, 871.20], ["TopMetal1", 773.88, 871.20], ["TopMetal1", 824.28, 871.20], ["TopMetal1", 874.68, 871.20],
  ["TopMetal1", 17.88, 931.20], ["TopMetal1", 68.28, 931.20], ["TopMetal1", 118.68, 931.20], ["TopMetal1", 169.08, 931.20], ["TopMetal1", 219.48, 931.20], ["TopMetal1", 269.88, 931.20], ["TopMetal1", 320.28, 931.20], ["TopMetal1", 370.68, 931.20], ["TopMetal1", 421.08, 931.20], ["TopMetal1", 471.48, 931.20], ["TopMetal1", 521.88, 931.20], ["TopMetal1", 572.28, 931.20], ["TopMetal1", 622.68, 931.20], ["TopMetal1", 673.08, 931.20], ["TopMetal1", 723.48, 931.20], ["TopMetal1", 773.88, 931.20], ["TopMetal1", 824.28, 931.20], ["TopMetal1", 874.68, 931.20],
]
