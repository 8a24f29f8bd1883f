# Written by make top-power-sources from the bumps of the top floorplan.
[power]
sources.VDD = [
    ["M9", 24.080, 14.666],
    ["M9", 24.080, 20.000],
    ["M9", 24.080, 25.333],
    ["M9", 18.080, 14.666],
    ["M9", 18.080, 20.000],
    ["M9", 18.080, 25.333],
    ["M9", 12.080, 14.666],
    ["M9", 12.080, 20.000],
    ["M9", 12.080, 25.333],
    ["M9", 24.080, 94.666],
    ["M9", 24.080, 100.000],
    ["M9", 24.080, 105.333],
    ["M9", 18.080, 94.666],
    ["M9", 18.080, 100.000],
    ["M9", 18.080, 105.333],
    ["M9", 12.080, 94.666],
    ["M9", 12.080, 100.000],
    ["M9", 12.080, 105.333],
    ["M9", 24.080, 174.666],
    ["M9", 24.080, 180.000],
    ["M9", 24.080, 185.333],
    ["M9", 18.080, 174.666],
    ["M9", 18.080, 180.000],
    ["M9", 18.080, 185.333],
    ["M9", 12.080, 174.666],
    ["M9", 12.080, 180.000],
    ["M9", 12.080, 185.333],
    ["M9", 66.080, 54.666],
    ["M9", 66.080, 60.000],
    ["M9", 66.080, 65.333],
    ["M9", 60.080, 54.666],
    ["M9", 60.080, 60.000],
    ["M9", 60.080, 65.333],
    ["M9", 54.080, 54.666],
    ["M9", 54.080, 60.000],
    ["M9", 54.080, 65.333],
    ["M9", 66.080, 134.666],
    ["M9", 66.080, 140.000],
    ["M9", 66.080, 145.333],
    ["M9", 60.080, 134.666],
    ["M9", 60.080, 140.000],
    ["M9", 60.080, 145.333],
    ["M9", 54.080, 134.666],
    ["M9", 54.080, 140.000],
    ["M9", 54.080, 145.333],
    ["M9", 66.080, 214.666],
    ["M9", 66.080, 220.000],
    ["M9", 66.080, 225.333],
    ["M9", 60.080, 214.666],
    ["M9", 60.080, 220.000],
    ["M9", 60.080, 225.333],
    ["M9", 54.080, 214.666],
    ["M9", 54.080, 220.000],
    ["M9", 54.080, 225.333],
    ["M9", 102.080, 14.666],
    ["M9", 102.080, 20.000],
    ["M9", 102.080, 25.333],
    ["M9", 96.080, 14.666],
    ["M9", 96.080, 20.000],
    ["M9", 96.080, 25.333],
    ["M9", 102.080, 94.666],
    ["M9", 102.080, 100.000],
    ["M9", 102.080, 105.333],
    ["M9", 96.080, 94.666],
    ["M9", 96.080, 100.000],
    ["M9", 96.080, 105.333],
    ["M9", 102.080, 174.666],
    ["M9", 102.080, 180.000],
    ["M9", 102.080, 185.333],
    ["M9", 96.080, 174.666],
    ["M9", 96.080, 180.000],
    ["M9", 96.080, 185.333],
    ["M9", 144.080, 54.666],
    ["M9", 144.080, 60.000],
    ["M9", 144.080, 65.333],
    ["M9", 138.080, 54.666],
    ["M9", 138.080, 60.000],
    ["M9", 138.080, 65.333],
    ["M9", 132.080, 54.666],
    ["M9", 132.080, 60.000],
    ["M9", 132.080, 65.333],
    ["M9", 144.080, 134.666],
    ["M9", 144.080, 140.000],
    ["M9", 144.080, 145.333],
    ["M9", 138.080, 134.666],
    ["M9", 138.080, 140.000],
    ["M9", 138.080, 145.333],
    ["M9", 132.080, 134.666],
    ["M9", 132.080, 140.000],
    ["M9", 132.080, 145.333],
    ["M9", 144.080, 214.666],
    ["M9", 144.080, 220.000],
    ["M9", 144.080, 225.333],
    ["M9", 138.080, 214.666],
    ["M9", 138.080, 220.000],
    ["M9", 138.080, 225.333],
    ["M9", 132.080, 214.666],
    ["M9", 132.080, 220.000],
    ["M9", 132.080, 225.333],
    ["M9", 186.080, 14.666],
    ["M9", 186.080, 20.000],
    ["M9", 186.080, 25.333],
    ["M9", 180.080, 14.666],
    ["M9", 180.080, 20.000],
    ["M9", 180.080, 25.333],
    ["M9", 174.080, 14.666],
    ["M9", 174.080, 20.000],
    ["M9", 174.080, 25.333],
    ["M9", 186.080, 94.666],
    ["M9", 186.080, 100.000],
    ["M9", 186.080, 105.333],
    ["M9", 180.080, 94.666],
    ["M9", 180.080, 100.000],
    ["M9", 180.080, 105.333],
    ["M9", 174.080, 94.666],
    ["M9", 174.080, 100.000],
    ["M9", 174.080, 105.333],
    ["M9", 186.080, 174.666],
    ["M9", 186.080, 180.000],
    ["M9", 186.080, 185.333],
    ["M9", 180.080, 174.666],
    ["M9", 180.080, 180.000],
    ["M9", 180.080, 185.333],
    ["M9", 174.080, 174.666],
    ["M9", 174.080, 180.000],
    ["M9", 174.080, 185.333],
    ["M9", 222.080, 54.666],
    ["M9", 222.080, 60.000],
    ["M9", 222.080, 65.333],
    ["M9", 216.080, 54.666],
    ["M9", 216.080, 60.000],
    ["M9", 216.080, 65.333],
    ["M9", 222.080, 134.666],
    ["M9", 222.080, 140.000],
    ["M9", 222.080, 145.333],
    ["M9", 216.080, 134.666],
    ["M9", 216.080, 140.000],
    ["M9", 216.080, 145.333],
    ["M9", 222.080, 214.666],
    ["M9", 222.080, 220.000],
    ["M9", 222.080, 225.333],
    ["M9", 216.080, 214.666],
    ["M9", 216.080, 220.000],
    ["M9", 216.080, 225.333],
    ["M9", 264.080, 14.666],
    ["M9", 264.080, 20.000],
    ["M9", 264.080, 25.333],
    ["M9", 258.080, 14.666],
    ["M9", 258.080, 20.000],
    ["M9", 258.080, 25.333],
    ["M9", 252.080, 14.666],
    ["M9", 252.080, 20.000],
    ["M9", 252.080, 25.333],
    ["M9", 264.080, 94.666],
    ["M9", 264.080, 100.000],
    ["M9", 264.080, 105.333],
    ["M9", 258.080, 94.666],
    ["M9", 258.080, 100.000],
    ["M9", 258.080, 105.333],
    ["M9", 252.080, 94.666],
    ["M9", 252.080, 100.000],
    ["M9", 252.080, 105.333],
    ["M9", 306.080, 54.666],
    ["M9", 306.080, 60.000],
    ["M9", 306.080, 65.333],
    ["M9", 300.080, 54.666],
    ["M9", 300.080, 60.000],
    ["M9", 300.080, 65.333],
    ["M9", 294.080, 54.666],
    ["M9", 294.080, 60.000],
    ["M9", 294.080, 65.333],
    ["M9", 342.080, 14.666],
    ["M9", 342.080, 20.000],
    ["M9", 342.080, 25.333],
    ["M9", 336.080, 14.666],
    ["M9", 336.080, 20.000],
    ["M9", 336.080, 25.333],
    ["M9", 342.080, 94.666],
    ["M9", 342.080, 100.000],
    ["M9", 342.080, 105.333],
    ["M9", 336.080, 94.666],
    ["M9", 336.080, 100.000],
    ["M9", 336.080, 105.333],
    ["M9", 384.080, 54.666],
    ["M9", 384.080, 60.000],
    ["M9", 384.080, 65.333],
    ["M9", 378.080, 54.666],
    ["M9", 378.080, 60.000],
    ["M9", 378.080, 65.333],
    ["M9", 372.080, 54.666],
    ["M9", 372.080, 60.000],
    ["M9", 372.080, 65.333],
    ["M9", 426.080, 14.666],
    ["M9", 426.080, 20.000],
    ["M9", 426.080, 25.333],
    ["M9", 420.080, 14.666],
    ["M9", 420.080, 20.000],
    ["M9", 420.080, 25.333],
    ["M9", 414.080, 14.666],
    ["M9", 414.080, 20.000],
    ["M9", 414.080, 25.333],
    ["M9", 426.080, 94.666],
    ["M9", 426.080, 100.000],
    ["M9", 426.080, 105.333],
    ["M9", 420.080, 94.666],
    ["M9", 420.080, 100.000],
    ["M9", 420.080, 105.333],
    ["M9", 414.080, 94.666],
    ["M9", 414.080, 100.000],
    ["M9", 414.080, 105.333],
    ["M9", 462.080, 54.666],
    ["M9", 462.080, 60.000],
    ["M9", 462.080, 65.333],
    ["M9", 456.080, 54.666],
    ["M9", 456.080, 60.000],
    ["M9", 456.080, 65.333],
    ["M9", 504.080, 14.666],
    ["M9", 504.080, 20.000],
    ["M9", 504.080, 25.333],
    ["M9", 498.080, 14.666],
    ["M9", 498.080, 20.000],
    ["M9", 498.080, 25.333],
    ["M9", 492.080, 14.666],
    ["M9", 492.080, 20.000],
    ["M9", 492.080, 25.333],
    ["M9", 504.080, 94.666],
    ["M9", 504.080, 100.000],
    ["M9", 504.080, 105.333],
    ["M9", 498.080, 94.666],
    ["M9", 498.080, 100.000],
    ["M9", 498.080, 105.333],
    ["M9", 492.080, 94.666],
    ["M9", 492.080, 100.000],
    ["M9", 492.080, 105.333],
    ["M9", 546.080, 54.666],
    ["M9", 546.080, 60.000],
    ["M9", 546.080, 65.333],
    ["M9", 540.080, 54.666],
    ["M9", 540.080, 60.000],
    ["M9", 540.080, 65.333],
    ["M9", 534.080, 54.666],
    ["M9", 534.080, 60.000],
    ["M9", 534.080, 65.333],
    ["M9", 582.080, 14.666],
    ["M9", 582.080, 20.000],
    ["M9", 582.080, 25.333],
    ["M9", 576.080, 14.666],
    ["M9", 576.080, 20.000],
    ["M9", 576.080, 25.333],
    ["M9", 582.080, 94.666],
    ["M9", 582.080, 100.000],
    ["M9", 582.080, 105.333],
    ["M9", 576.080, 94.666],
    ["M9", 576.080, 100.000],
    ["M9", 576.080, 105.333],
    ["M9", 624.080, 54.666],
    ["M9", 624.080, 60.000],
    ["M9", 624.080, 65.333],
    ["M9", 618.080, 54.666],
    ["M9", 618.080, 60.000],
    ["M9", 618.080, 65.333],
    ["M9", 612.080, 54.666],
    ["M9", 612.080, 60.000],
    ["M9", 612.080, 65.333],
    ["M9", 666.080, 14.666],
    ["M9", 666.080, 20.000],
    ["M9", 666.080, 25.333],
    ["M9", 660.080, 14.666],
    ["M9", 660.080, 20.000],
    ["M9", 660.080, 25.333],
    ["M9", 654.080, 14.666],
    ["M9", 654.080, 20.000],
    ["M9", 654.080, 25.333],
    ["M9", 666.080, 94.666],
    ["M9", 666.080, 100.000],
    ["M9", 666.080, 105.333],
    ["M9", 660.080, 94.666],
    ["M9", 660.080, 100.000],
    ["M9", 660.080, 105.333],
    ["M9", 654.080, 94.666],
    ["M9", 654.080, 100.000],
    ["M9", 654.080, 105.333],
    ["M9", 702.080, 54.666],
    ["M9", 702.080, 60.000],
    ["M9", 702.080, 65.333],
    ["M9", 696.080, 54.666],
    ["M9", 696.080, 60.000],
    ["M9", 696.080, 65.333],
    ["M9", 744.080, 14.666],
    ["M9", 744.080, 20.000],
    ["M9", 744.080, 25.333],
    ["M9", 738.080, 14.666],
    ["M9", 738.080, 20.000],
    ["M9", 738.080, 25.333],
    ["M9", 732.080, 14.666],
    ["M9", 732.080, 20.000],
    ["M9", 732.080, 25.333],
    ["M9", 744.080, 94.666],
    ["M9", 744.080, 100.000],
    ["M9", 744.080, 105.333],
    ["M9", 738.080, 94.666],
    ["M9", 738.080, 100.000],
    ["M9", 738.080, 105.333],
    ["M9", 732.080, 94.666],
    ["M9", 732.080, 100.000],
    ["M9", 732.080, 105.333],
    ["M9", 786.080, 54.666],
    ["M9", 786.080, 60.000],
    ["M9", 786.080, 65.333],
    ["M9", 780.080, 54.666],
    ["M9", 780.080, 60.000],
    ["M9", 780.080, 65.333],
    ["M9", 774.080, 54.666],
    ["M9", 774.080, 60.000],
    ["M9", 774.080, 65.333],
    ["M9", 822.080, 14.666],
    ["M9", 822.080, 20.000],
    ["M9", 822.080, 25.333],
    ["M9", 816.080, 14.666],
    ["M9", 816.080, 20.000],
    ["M9", 816.080, 25.333],
    ["M9", 822.080, 94.666],
    ["M9", 822.080, 100.000],
    ["M9", 822.080, 105.333],
    ["M9", 816.080, 94.666],
    ["M9", 816.080, 100.000],
    ["M9", 816.080, 105.333],
    ["M9", 864.080, 54.666],
    ["M9", 864.080, 60.000],
    ["M9", 864.080, 65.333],
    ["M9", 858.080, 54.666],
    ["M9", 858.080, 60.000],
    ["M9", 858.080, 65.333],
    ["M9", 852.080, 54.666],
    ["M9", 852.080, 60.000],
    ["M9", 852.080, 65.333],
    ["M9", 906.080, 14.666],
    ["M9", 906.080, 20.000],
    ["M9", 906.080, 25.333],
    ["M9", 900.080, 14.666],
    ["M9", 900.080, 20.000],
    ["M9", 900.080, 25.333],
    ["M9", 894.080, 14.666],
    ["M9", 894.080, 20.000],
    ["M9", 894.080, 25.333],
    ["M9", 906.080, 94.666],
    ["M9", 906.080, 100.000],
    ["M9", 906.080, 105.333],
    ["M9", 900.080, 94.666],
    ["M9", 900.080, 100.000],
    ["M9", 900.080, 105.333],
    ["M9", 894.080, 94.666],
    ["M9", 894.080, 100.000],
    ["M9", 894.080, 105.333],
    ["M9", 942.080, 54.666],
    ["M9", 942.080, 60.000],
    ["M9", 942.080, 65.333],
    ["M9", 936.080, 54.666],
    ["M9", 936.080, 60.000],
    ["M9", 936.080, 65.333],
    ["M9", 984.080, 14.666],
    ["M9", 984.080, 20.000],
    ["M9", 984.080, 25.333],
    ["M9", 978.080, 14.666],
    ["M9", 978.080, 20.000],
    ["M9", 978.080, 25.333],
    ["M9", 972.080, 14.666],
    ["M9", 972.080, 20.000],
    ["M9", 972.080, 25.333],
    ["M9", 984.080, 94.666],
    ["M9", 984.080, 100.000],
    ["M9", 984.080, 105.333],
    ["M9", 978.080, 94.666],
    ["M9", 978.080, 100.000],
    ["M9", 978.080, 105.333],
    ["M9", 972.080, 94.666],
    ["M9", 972.080, 100.000],
    ["M9", 972.080, 105.333],
]
sources.VSS = [
    ["M9", 27.080, 54.666],
    ["M9", 27.080, 60.000],
    ["M9", 27.080, 65.333],
    ["M9", 21.080, 54.666],
    ["M9", 21.080, 60.000],
    ["M9", 21.080, 65.333],
    ["M9", 15.080, 54.666],
    ["M9", 15.080, 60.000],
    ["M9", 15.080, 65.333],
    ["M9", 27.080, 134.666],
    ["M9", 27.080, 140.000],
    ["M9", 27.080, 145.333],
    ["M9", 21.080, 134.666],
    ["M9", 21.080, 140.000],
    ["M9", 21.080, 145.333],
    ["M9", 15.080, 134.666],
    ["M9", 15.080, 140.000],
    ["M9", 15.080, 145.333],
    ["M9", 27.080, 214.666],
    ["M9", 27.080, 220.000],
    ["M9", 27.080, 225.333],
    ["M9", 21.080, 214.666],
    ["M9", 21.080, 220.000],
    ["M9", 21.080, 225.333],
    ["M9", 15.080, 214.666],
    ["M9", 15.080, 220.000],
    ["M9", 15.080, 225.333],
    ["M9", 63.080, 14.666],
    ["M9", 63.080, 20.000],
    ["M9", 63.080, 25.333],
    ["M9", 57.080, 14.666],
    ["M9", 57.080, 20.000],
    ["M9", 57.080, 25.333],
    ["M9", 63.080, 94.666],
    ["M9", 63.080, 100.000],
    ["M9", 63.080, 105.333],
    ["M9", 57.080, 94.666],
    ["M9", 57.080, 100.000],
    ["M9", 57.080, 105.333],
    ["M9", 63.080, 174.666],
    ["M9", 63.080, 180.000],
    ["M9", 63.080, 185.333],
    ["M9", 57.080, 174.666],
    ["M9", 57.080, 180.000],
    ["M9", 57.080, 185.333],
    ["M9", 105.080, 54.666],
    ["M9", 105.080, 60.000],
    ["M9", 105.080, 65.333],
    ["M9", 99.080, 54.666],
    ["M9", 99.080, 60.000],
    ["M9", 99.080, 65.333],
    ["M9", 93.080, 54.666],
    ["M9", 93.080, 60.000],
    ["M9", 93.080, 65.333],
    ["M9", 105.080, 134.666],
    ["M9", 105.080, 140.000],
    ["M9", 105.080, 145.333],
    ["M9", 99.080, 134.666],
    ["M9", 99.080, 140.000],
    ["M9", 99.080, 145.333],
    ["M9", 93.080, 134.666],
    ["M9", 93.080, 140.000],
    ["M9", 93.080, 145.333],
    ["M9", 105.080, 214.666],
    ["M9", 105.080, 220.000],
    ["M9", 105.080, 225.333],
    ["M9", 99.080, 214.666],
    ["M9", 99.080, 220.000],
    ["M9", 99.080, 225.333],
    ["M9", 93.080, 214.666],
    ["M9", 93.080, 220.000],
    ["M9", 93.080, 225.333],
    ["M9", 147.080, 14.666],
    ["M9", 147.080, 20.000],
    ["M9", 147.080, 25.333],
    ["M9", 141.080, 14.666],
    ["M9", 141.080, 20.000],
    ["M9", 141.080, 25.333],
    ["M9", 135.080, 14.666],
    ["M9", 135.080, 20.000],
    ["M9", 135.080, 25.333],
    ["M9", 147.080, 94.666],
    ["M9", 147.080, 100.000],
    ["M9", 147.080, 105.333],
    ["M9", 141.080, 94.666],
    ["M9", 141.080, 100.000],
    ["M9", 141.080, 105.333],
    ["M9", 135.080, 94.666],
    ["M9", 135.080, 100.000],
    ["M9", 135.080, 105.333],
    ["M9", 147.080, 174.666],
    ["M9", 147.080, 180.000],
    ["M9", 147.080, 185.333],
    ["M9", 141.080, 174.666],
    ["M9", 141.080, 180.000],
    ["M9", 141.080, 185.333],
    ["M9", 135.080, 174.666],
    ["M9", 135.080, 180.000],
    ["M9", 135.080, 185.333],
    ["M9", 183.080, 54.666],
    ["M9", 183.080, 60.000],
    ["M9", 183.080, 65.333],
    ["M9", 177.080, 54.666],
    ["M9", 177.080, 60.000],
    ["M9", 177.080, 65.333],
    ["M9", 183.080, 134.666],
    ["M9", 183.080, 140.000],
    ["M9", 183.080, 145.333],
    ["M9", 177.080, 134.666],
    ["M9", 177.080, 140.000],
    ["M9", 177.080, 145.333],
    ["M9", 183.080, 214.666],
    ["M9", 183.080, 220.000],
    ["M9", 183.080, 225.333],
    ["M9", 177.080, 214.666],
    ["M9", 177.080, 220.000],
    ["M9", 177.080, 225.333],
    ["M9", 225.080, 14.666],
    ["M9", 225.080, 20.000],
    ["M9", 225.080, 25.333],
    ["M9", 219.080, 14.666],
    ["M9", 219.080, 20.000],
    ["M9", 219.080, 25.333],
    ["M9", 213.080, 14.666],
    ["M9", 213.080, 20.000],
    ["M9", 213.080, 25.333],
    ["M9", 225.080, 94.666],
    ["M9", 225.080, 100.000],
    ["M9", 225.080, 105.333],
    ["M9", 219.080, 94.666],
    ["M9", 219.080, 100.000],
    ["M9", 219.080, 105.333],
    ["M9", 213.080, 94.666],
    ["M9", 213.080, 100.000],
    ["M9", 213.080, 105.333],
    ["M9", 225.080, 174.666],
    ["M9", 225.080, 180.000],
    ["M9", 225.080, 185.333],
    ["M9", 219.080, 174.666],
    ["M9", 219.080, 180.000],
    ["M9", 219.080, 185.333],
    ["M9", 213.080, 174.666],
    ["M9", 213.080, 180.000],
    ["M9", 213.080, 185.333],
    ["M9", 267.080, 54.666],
    ["M9", 267.080, 60.000],
    ["M9", 267.080, 65.333],
    ["M9", 261.080, 54.666],
    ["M9", 261.080, 60.000],
    ["M9", 261.080, 65.333],
    ["M9", 255.080, 54.666],
    ["M9", 255.080, 60.000],
    ["M9", 255.080, 65.333],
    ["M9", 303.080, 14.666],
    ["M9", 303.080, 20.000],
    ["M9", 303.080, 25.333],
    ["M9", 297.080, 14.666],
    ["M9", 297.080, 20.000],
    ["M9", 297.080, 25.333],
    ["M9", 303.080, 94.666],
    ["M9", 303.080, 100.000],
    ["M9", 303.080, 105.333],
    ["M9", 297.080, 94.666],
    ["M9", 297.080, 100.000],
    ["M9", 297.080, 105.333],
    ["M9", 345.080, 54.666],
    ["M9", 345.080, 60.000],
    ["M9", 345.080, 65.333],
    ["M9", 339.080, 54.666],
    ["M9", 339.080, 60.000],
    ["M9", 339.080, 65.333],
    ["M9", 333.080, 54.666],
    ["M9", 333.080, 60.000],
    ["M9", 333.080, 65.333],
    ["M9", 387.080, 14.666],
    ["M9", 387.080, 20.000],
    ["M9", 387.080, 25.333],
    ["M9", 381.080, 14.666],
    ["M9", 381.080, 20.000],
    ["M9", 381.080, 25.333],
    ["M9", 375.080, 14.666],
    ["M9", 375.080, 20.000],
    ["M9", 375.080, 25.333],
    ["M9", 387.080, 94.666],
    ["M9", 387.080, 100.000],
    ["M9", 387.080, 105.333],
    ["M9", 381.080, 94.666],
    ["M9", 381.080, 100.000],
    ["M9", 381.080, 105.333],
    ["M9", 375.080, 94.666],
    ["M9", 375.080, 100.000],
    ["M9", 375.080, 105.333],
    ["M9", 423.080, 54.666],
    ["M9", 423.080, 60.000],
    ["M9", 423.080, 65.333],
    ["M9", 417.080, 54.666],
    ["M9", 417.080, 60.000],
    ["M9", 417.080, 65.333],
    ["M9", 465.080, 14.666],
    ["M9", 465.080, 20.000],
    ["M9", 465.080, 25.333],
    ["M9", 459.080, 14.666],
    ["M9", 459.080, 20.000],
    ["M9", 459.080, 25.333],
    ["M9", 453.080, 14.666],
    ["M9", 453.080, 20.000],
    ["M9", 453.080, 25.333],
    ["M9", 465.080, 94.666],
    ["M9", 465.080, 100.000],
    ["M9", 465.080, 105.333],
    ["M9", 459.080, 94.666],
    ["M9", 459.080, 100.000],
    ["M9", 459.080, 105.333],
    ["M9", 453.080, 94.666],
    ["M9", 453.080, 100.000],
    ["M9", 453.080, 105.333],
    ["M9", 507.080, 54.666],
    ["M9", 507.080, 60.000],
    ["M9", 507.080, 65.333],
    ["M9", 501.080, 54.666],
    ["M9", 501.080, 60.000],
    ["M9", 501.080, 65.333],
    ["M9", 495.080, 54.666],
    ["M9", 495.080, 60.000],
    ["M9", 495.080, 65.333],
    ["M9", 543.080, 14.666],
    ["M9", 543.080, 20.000],
    ["M9", 543.080, 25.333],
    ["M9", 537.080, 14.666],
    ["M9", 537.080, 20.000],
    ["M9", 537.080, 25.333],
    ["M9", 543.080, 94.666],
    ["M9", 543.080, 100.000],
    ["M9", 543.080, 105.333],
    ["M9", 537.080, 94.666],
    ["M9", 537.080, 100.000],
    ["M9", 537.080, 105.333],
    ["M9", 585.080, 54.666],
    ["M9", 585.080, 60.000],
    ["M9", 585.080, 65.333],
    ["M9", 579.080, 54.666],
    ["M9", 579.080, 60.000],
    ["M9", 579.080, 65.333],
    ["M9", 573.080, 54.666],
    ["M9", 573.080, 60.000],
    ["M9", 573.080, 65.333],
    ["M9", 627.080, 14.666],
    ["M9", 627.080, 20.000],
    ["M9", 627.080, 25.333],
    ["M9", 621.080, 14.666],
    ["M9", 621.080, 20.000],
    ["M9", 621.080, 25.333],
    ["M9", 615.080, 14.666],
    ["M9", 615.080, 20.000],
    ["M9", 615.080, 25.333],
    ["M9", 627.080, 94.666],
    ["M9", 627.080, 100.000],
    ["M9", 627.080, 105.333],
    ["M9", 621.080, 94.666],
    ["M9", 621.080, 100.000],
    ["M9", 621.080, 105.333],
    ["M9", 615.080, 94.666],
    ["M9", 615.080, 100.000],
    ["M9", 615.080, 105.333],
    ["M9", 663.080, 54.666],
    ["M9", 663.080, 60.000],
    ["M9", 663.080, 65.333],
    ["M9", 657.080, 54.666],
    ["M9", 657.080, 60.000],
    ["M9", 657.080, 65.333],
    ["M9", 705.080, 14.666],
    ["M9", 705.080, 20.000],
    ["M9", 705.080, 25.333],
    ["M9", 699.080, 14.666],
    ["M9", 699.080, 20.000],
    ["M9", 699.080, 25.333],
    ["M9", 693.080, 14.666],
    ["M9", 693.080, 20.000],
    ["M9", 693.080, 25.333],
    ["M9", 705.080, 94.666],
    ["M9", 705.080, 100.000],
    ["M9", 705.080, 105.333],
    ["M9", 699.080, 94.666],
    ["M9", 699.080, 100.000],
    ["M9", 699.080, 105.333],
    ["M9", 693.080, 94.666],
    ["M9", 693.080, 100.000],
    ["M9", 693.080, 105.333],
    ["M9", 747.080, 54.666],
    ["M9", 747.080, 60.000],
    ["M9", 747.080, 65.333],
    ["M9", 741.080, 54.666],
    ["M9", 741.080, 60.000],
    ["M9", 741.080, 65.333],
    ["M9", 735.080, 54.666],
    ["M9", 735.080, 60.000],
    ["M9", 735.080, 65.333],
    ["M9", 783.080, 14.666],
    ["M9", 783.080, 20.000],
    ["M9", 783.080, 25.333],
    ["M9", 777.080, 14.666],
    ["M9", 777.080, 20.000],
    ["M9", 777.080, 25.333],
    ["M9", 783.080, 94.666],
    ["M9", 783.080, 100.000],
    ["M9", 783.080, 105.333],
    ["M9", 777.080, 94.666],
    ["M9", 777.080, 100.000],
    ["M9", 777.080, 105.333],
    ["M9", 825.080, 54.666],
    ["M9", 825.080, 60.000],
    ["M9", 825.080, 65.333],
    ["M9", 819.080, 54.666],
    ["M9", 819.080, 60.000],
    ["M9", 819.080, 65.333],
    ["M9", 813.080, 54.666],
    ["M9", 813.080, 60.000],
    ["M9", 813.080, 65.333],
    ["M9", 867.080, 14.666],
    ["M9", 867.080, 20.000],
    ["M9", 867.080, 25.333],
    ["M9", 861.080, 14.666],
    ["M9", 861.080, 20.000],
    ["M9", 861.080, 25.333],
    ["M9", 855.080, 14.666],
    ["M9", 855.080, 20.000],
    ["M9", 855.080, 25.333],
    ["M9", 867.080, 94.666],
    ["M9", 867.080, 100.000],
    ["M9", 867.080, 105.333],
    ["M9", 861.080, 94.666],
    ["M9", 861.080, 100.000],
    ["M9", 861.080, 105.333],
    ["M9", 855.080, 94.666],
    ["M9", 855.080, 100.000],
    ["M9", 855.080, 105.333],
    ["M9", 903.080, 54.666],
    ["M9", 903.080, 60.000],
    ["M9", 903.080, 65.333],
    ["M9", 897.080, 54.666],
    ["M9", 897.080, 60.000],
    ["M9", 897.080, 65.333],
    ["M9", 945.080, 14.666],
    ["M9", 945.080, 20.000],
    ["M9", 945.080, 25.333],
    ["M9", 939.080, 14.666],
    ["M9", 939.080, 20.000],
    ["M9", 939.080, 25.333],
    ["M9", 933.080, 14.666],
    ["M9", 933.080, 20.000],
    ["M9", 933.080, 25.333],
    ["M9", 945.080, 94.666],
    ["M9", 945.080, 100.000],
    ["M9", 945.080, 105.333],
    ["M9", 939.080, 94.666],
    ["M9", 939.080, 100.000],
    ["M9", 939.080, 105.333],
    ["M9", 933.080, 94.666],
    ["M9", 933.080, 100.000],
    ["M9", 933.080, 105.333],
    ["M9", 987.080, 54.666],
    ["M9", 987.080, 60.000],
    ["M9", 987.080, 65.333],
    ["M9", 981.080, 54.666],
    ["M9", 981.080, 60.000],
    ["M9", 981.080, 65.333],
    ["M9", 975.080, 54.666],
    ["M9", 975.080, 60.000],
    ["M9", 975.080, 65.333],
]
