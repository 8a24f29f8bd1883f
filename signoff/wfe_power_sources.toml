# Written by make top-power-sources from the bumps of the top floorplan.
[power]
sources.VDD = [
    ["M9", 23.080, 14.666],
    ["M9", 23.080, 20.000],
    ["M9", 23.080, 25.333],
    ["M9", 15.080, 14.666],
    ["M9", 15.080, 20.000],
    ["M9", 15.080, 25.333],
    ["M9", 23.080, 94.666],
    ["M9", 23.080, 100.000],
    ["M9", 23.080, 105.333],
    ["M9", 15.080, 94.666],
    ["M9", 15.080, 100.000],
    ["M9", 15.080, 105.333],
    ["M9", 23.080, 174.666],
    ["M9", 23.080, 180.000],
    ["M9", 23.080, 185.333],
    ["M9", 15.080, 174.666],
    ["M9", 15.080, 180.000],
    ["M9", 15.080, 185.333],
    ["M9", 63.080, 54.666],
    ["M9", 63.080, 60.000],
    ["M9", 63.080, 65.333],
    ["M9", 55.080, 54.666],
    ["M9", 55.080, 60.000],
    ["M9", 55.080, 65.333],
    ["M9", 63.080, 134.666],
    ["M9", 63.080, 140.000],
    ["M9", 63.080, 145.333],
    ["M9", 55.080, 134.666],
    ["M9", 55.080, 140.000],
    ["M9", 55.080, 145.333],
    ["M9", 63.080, 214.666],
    ["M9", 63.080, 220.000],
    ["M9", 63.080, 225.333],
    ["M9", 55.080, 214.666],
    ["M9", 55.080, 220.000],
    ["M9", 55.080, 225.333],
    ["M9", 103.080, 14.666],
    ["M9", 103.080, 20.000],
    ["M9", 103.080, 25.333],
    ["M9", 95.080, 14.666],
    ["M9", 95.080, 20.000],
    ["M9", 95.080, 25.333],
    ["M9", 103.080, 94.666],
    ["M9", 103.080, 100.000],
    ["M9", 103.080, 105.333],
    ["M9", 95.080, 94.666],
    ["M9", 95.080, 100.000],
    ["M9", 95.080, 105.333],
    ["M9", 103.080, 174.666],
    ["M9", 103.080, 180.000],
    ["M9", 103.080, 185.333],
    ["M9", 95.080, 174.666],
    ["M9", 95.080, 180.000],
    ["M9", 95.080, 185.333],
    ["M9", 143.080, 54.666],
    ["M9", 143.080, 60.000],
    ["M9", 143.080, 65.333],
    ["M9", 135.080, 54.666],
    ["M9", 135.080, 60.000],
    ["M9", 135.080, 65.333],
    ["M9", 143.080, 134.666],
    ["M9", 143.080, 140.000],
    ["M9", 143.080, 145.333],
    ["M9", 135.080, 134.666],
    ["M9", 135.080, 140.000],
    ["M9", 135.080, 145.333],
    ["M9", 143.080, 214.666],
    ["M9", 143.080, 220.000],
    ["M9", 143.080, 225.333],
    ["M9", 135.080, 214.666],
    ["M9", 135.080, 220.000],
    ["M9", 135.080, 225.333],
    ["M9", 183.080, 14.666],
    ["M9", 183.080, 20.000],
    ["M9", 183.080, 25.333],
    ["M9", 175.080, 14.666],
    ["M9", 175.080, 20.000],
    ["M9", 175.080, 25.333],
    ["M9", 183.080, 94.666],
    ["M9", 183.080, 100.000],
    ["M9", 183.080, 105.333],
    ["M9", 175.080, 94.666],
    ["M9", 175.080, 100.000],
    ["M9", 175.080, 105.333],
    ["M9", 183.080, 174.666],
    ["M9", 183.080, 180.000],
    ["M9", 183.080, 185.333],
    ["M9", 175.080, 174.666],
    ["M9", 175.080, 180.000],
    ["M9", 175.080, 185.333],
    ["M9", 223.080, 54.666],
    ["M9", 223.080, 60.000],
    ["M9", 223.080, 65.333],
    ["M9", 215.080, 54.666],
    ["M9", 215.080, 60.000],
    ["M9", 215.080, 65.333],
    ["M9", 223.080, 134.666],
    ["M9", 223.080, 140.000],
    ["M9", 223.080, 145.333],
    ["M9", 215.080, 134.666],
    ["M9", 215.080, 140.000],
    ["M9", 215.080, 145.333],
    ["M9", 223.080, 214.666],
    ["M9", 223.080, 220.000],
    ["M9", 223.080, 225.333],
    ["M9", 215.080, 214.666],
    ["M9", 215.080, 220.000],
    ["M9", 215.080, 225.333],
    ["M9", 263.080, 14.666],
    ["M9", 263.080, 20.000],
    ["M9", 263.080, 25.333],
    ["M9", 255.080, 14.666],
    ["M9", 255.080, 20.000],
    ["M9", 255.080, 25.333],
    ["M9", 263.080, 94.666],
    ["M9", 263.080, 100.000],
    ["M9", 263.080, 105.333],
    ["M9", 255.080, 94.666],
    ["M9", 255.080, 100.000],
    ["M9", 255.080, 105.333],
    ["M9", 303.080, 54.666],
    ["M9", 303.080, 60.000],
    ["M9", 303.080, 65.333],
    ["M9", 295.080, 54.666],
    ["M9", 295.080, 60.000],
    ["M9", 295.080, 65.333],
    ["M9", 343.080, 14.666],
    ["M9", 343.080, 20.000],
    ["M9", 343.080, 25.333],
    ["M9", 335.080, 14.666],
    ["M9", 335.080, 20.000],
    ["M9", 335.080, 25.333],
    ["M9", 343.080, 94.666],
    ["M9", 343.080, 100.000],
    ["M9", 343.080, 105.333],
    ["M9", 335.080, 94.666],
    ["M9", 335.080, 100.000],
    ["M9", 335.080, 105.333],
    ["M9", 383.080, 54.666],
    ["M9", 383.080, 60.000],
    ["M9", 383.080, 65.333],
    ["M9", 375.080, 54.666],
    ["M9", 375.080, 60.000],
    ["M9", 375.080, 65.333],
    ["M9", 423.080, 14.666],
    ["M9", 423.080, 20.000],
    ["M9", 423.080, 25.333],
    ["M9", 415.080, 14.666],
    ["M9", 415.080, 20.000],
    ["M9", 415.080, 25.333],
    ["M9", 423.080, 94.666],
    ["M9", 423.080, 100.000],
    ["M9", 423.080, 105.333],
    ["M9", 415.080, 94.666],
    ["M9", 415.080, 100.000],
    ["M9", 415.080, 105.333],
    ["M9", 463.080, 54.666],
    ["M9", 463.080, 60.000],
    ["M9", 463.080, 65.333],
    ["M9", 455.080, 54.666],
    ["M9", 455.080, 60.000],
    ["M9", 455.080, 65.333],
    ["M9", 503.080, 14.666],
    ["M9", 503.080, 20.000],
    ["M9", 503.080, 25.333],
    ["M9", 495.080, 14.666],
    ["M9", 495.080, 20.000],
    ["M9", 495.080, 25.333],
    ["M9", 503.080, 94.666],
    ["M9", 503.080, 100.000],
    ["M9", 503.080, 105.333],
    ["M9", 495.080, 94.666],
    ["M9", 495.080, 100.000],
    ["M9", 495.080, 105.333],
    ["M9", 543.080, 54.666],
    ["M9", 543.080, 60.000],
    ["M9", 543.080, 65.333],
    ["M9", 535.080, 54.666],
    ["M9", 535.080, 60.000],
    ["M9", 535.080, 65.333],
    ["M9", 583.080, 14.666],
    ["M9", 583.080, 20.000],
    ["M9", 583.080, 25.333],
    ["M9", 575.080, 14.666],
    ["M9", 575.080, 20.000],
    ["M9", 575.080, 25.333],
    ["M9", 583.080, 94.666],
    ["M9", 583.080, 100.000],
    ["M9", 583.080, 105.333],
    ["M9", 575.080, 94.666],
    ["M9", 575.080, 100.000],
    ["M9", 575.080, 105.333],
    ["M9", 623.080, 54.666],
    ["M9", 623.080, 60.000],
    ["M9", 623.080, 65.333],
    ["M9", 615.080, 54.666],
    ["M9", 615.080, 60.000],
    ["M9", 615.080, 65.333],
    ["M9", 663.080, 14.666],
    ["M9", 663.080, 20.000],
    ["M9", 663.080, 25.333],
    ["M9", 655.080, 14.666],
    ["M9", 655.080, 20.000],
    ["M9", 655.080, 25.333],
    ["M9", 663.080, 94.666],
    ["M9", 663.080, 100.000],
    ["M9", 663.080, 105.333],
    ["M9", 655.080, 94.666],
    ["M9", 655.080, 100.000],
    ["M9", 655.080, 105.333],
    ["M9", 703.080, 54.666],
    ["M9", 703.080, 60.000],
    ["M9", 703.080, 65.333],
    ["M9", 695.080, 54.666],
    ["M9", 695.080, 60.000],
    ["M9", 695.080, 65.333],
    ["M9", 743.080, 14.666],
    ["M9", 743.080, 20.000],
    ["M9", 743.080, 25.333],
    ["M9", 735.080, 14.666],
    ["M9", 735.080, 20.000],
    ["M9", 735.080, 25.333],
    ["M9", 743.080, 94.666],
    ["M9", 743.080, 100.000],
    ["M9", 743.080, 105.333],
    ["M9", 735.080, 94.666],
    ["M9", 735.080, 100.000],
    ["M9", 735.080, 105.333],
    ["M9", 783.080, 54.666],
    ["M9", 783.080, 60.000],
    ["M9", 783.080, 65.333],
    ["M9", 775.080, 54.666],
    ["M9", 775.080, 60.000],
    ["M9", 775.080, 65.333],
    ["M9", 823.080, 14.666],
    ["M9", 823.080, 20.000],
    ["M9", 823.080, 25.333],
    ["M9", 815.080, 14.666],
    ["M9", 815.080, 20.000],
    ["M9", 815.080, 25.333],
    ["M9", 823.080, 94.666],
    ["M9", 823.080, 100.000],
    ["M9", 823.080, 105.333],
    ["M9", 815.080, 94.666],
    ["M9", 815.080, 100.000],
    ["M9", 815.080, 105.333],
    ["M9", 863.080, 54.666],
    ["M9", 863.080, 60.000],
    ["M9", 863.080, 65.333],
    ["M9", 855.080, 54.666],
    ["M9", 855.080, 60.000],
    ["M9", 855.080, 65.333],
    ["M9", 903.080, 14.666],
    ["M9", 903.080, 20.000],
    ["M9", 903.080, 25.333],
    ["M9", 895.080, 14.666],
    ["M9", 895.080, 20.000],
    ["M9", 895.080, 25.333],
    ["M9", 903.080, 94.666],
    ["M9", 903.080, 100.000],
    ["M9", 903.080, 105.333],
    ["M9", 895.080, 94.666],
    ["M9", 895.080, 100.000],
    ["M9", 895.080, 105.333],
    ["M9", 943.080, 54.666],
    ["M9", 943.080, 60.000],
    ["M9", 943.080, 65.333],
    ["M9", 935.080, 54.666],
    ["M9", 935.080, 60.000],
    ["M9", 935.080, 65.333],
    ["M9", 983.080, 14.666],
    ["M9", 983.080, 20.000],
    ["M9", 983.080, 25.333],
    ["M9", 975.080, 14.666],
    ["M9", 975.080, 20.000],
    ["M9", 975.080, 25.333],
    ["M9", 983.080, 94.666],
    ["M9", 983.080, 100.000],
    ["M9", 983.080, 105.333],
    ["M9", 975.080, 94.666],
    ["M9", 975.080, 100.000],
    ["M9", 975.080, 105.333],
]
sources.VSS = [
    ["M9", 27.080, 54.666],
    ["M9", 27.080, 60.000],
    ["M9", 27.080, 65.333],
    ["M9", 19.080, 54.666],
    ["M9", 19.080, 60.000],
    ["M9", 19.080, 65.333],
    ["M9", 27.080, 134.666],
    ["M9", 27.080, 140.000],
    ["M9", 27.080, 145.333],
    ["M9", 19.080, 134.666],
    ["M9", 19.080, 140.000],
    ["M9", 19.080, 145.333],
    ["M9", 27.080, 214.666],
    ["M9", 27.080, 220.000],
    ["M9", 27.080, 225.333],
    ["M9", 19.080, 214.666],
    ["M9", 19.080, 220.000],
    ["M9", 19.080, 225.333],
    ["M9", 67.080, 14.666],
    ["M9", 67.080, 20.000],
    ["M9", 67.080, 25.333],
    ["M9", 59.080, 14.666],
    ["M9", 59.080, 20.000],
    ["M9", 59.080, 25.333],
    ["M9", 67.080, 94.666],
    ["M9", 67.080, 100.000],
    ["M9", 67.080, 105.333],
    ["M9", 59.080, 94.666],
    ["M9", 59.080, 100.000],
    ["M9", 59.080, 105.333],
    ["M9", 67.080, 174.666],
    ["M9", 67.080, 180.000],
    ["M9", 67.080, 185.333],
    ["M9", 59.080, 174.666],
    ["M9", 59.080, 180.000],
    ["M9", 59.080, 185.333],
    ["M9", 107.080, 54.666],
    ["M9", 107.080, 60.000],
    ["M9", 107.080, 65.333],
    ["M9", 99.080, 54.666],
    ["M9", 99.080, 60.000],
    ["M9", 99.080, 65.333],
    ["M9", 107.080, 134.666],
    ["M9", 107.080, 140.000],
    ["M9", 107.080, 145.333],
    ["M9", 99.080, 134.666],
    ["M9", 99.080, 140.000],
    ["M9", 99.080, 145.333],
    ["M9", 107.080, 214.666],
    ["M9", 107.080, 220.000],
    ["M9", 107.080, 225.333],
    ["M9", 99.080, 214.666],
    ["M9", 99.080, 220.000],
    ["M9", 99.080, 225.333],
    ["M9", 147.080, 14.666],
    ["M9", 147.080, 20.000],
    ["M9", 147.080, 25.333],
    ["M9", 139.080, 14.666],
    ["M9", 139.080, 20.000],
    ["M9", 139.080, 25.333],
    ["M9", 147.080, 94.666],
    ["M9", 147.080, 100.000],
    ["M9", 147.080, 105.333],
    ["M9", 139.080, 94.666],
    ["M9", 139.080, 100.000],
    ["M9", 139.080, 105.333],
    ["M9", 147.080, 174.666],
    ["M9", 147.080, 180.000],
    ["M9", 147.080, 185.333],
    ["M9", 139.080, 174.666],
    ["M9", 139.080, 180.000],
    ["M9", 139.080, 185.333],
    ["M9", 187.080, 54.666],
    ["M9", 187.080, 60.000],
    ["M9", 187.080, 65.333],
    ["M9", 179.080, 54.666],
    ["M9", 179.080, 60.000],
    ["M9", 179.080, 65.333],
    ["M9", 187.080, 134.666],
    ["M9", 187.080, 140.000],
    ["M9", 187.080, 145.333],
    ["M9", 179.080, 134.666],
    ["M9", 179.080, 140.000],
    ["M9", 179.080, 145.333],
    ["M9", 187.080, 214.666],
    ["M9", 187.080, 220.000],
    ["M9", 187.080, 225.333],
    ["M9", 179.080, 214.666],
    ["M9", 179.080, 220.000],
    ["M9", 179.080, 225.333],
    ["M9", 227.080, 14.666],
    ["M9", 227.080, 20.000],
    ["M9", 227.080, 25.333],
    ["M9", 219.080, 14.666],
    ["M9", 219.080, 20.000],
    ["M9", 219.080, 25.333],
    ["M9", 227.080, 94.666],
    ["M9", 227.080, 100.000],
    ["M9", 227.080, 105.333],
    ["M9", 219.080, 94.666],
    ["M9", 219.080, 100.000],
    ["M9", 219.080, 105.333],
    ["M9", 227.080, 174.666],
    ["M9", 227.080, 180.000],
    ["M9", 227.080, 185.333],
    ["M9", 219.080, 174.666],
    ["M9", 219.080, 180.000],
    ["M9", 219.080, 185.333],
    ["M9", 267.080, 54.666],
    ["M9", 267.080, 60.000],
    ["M9", 267.080, 65.333],
    ["M9", 259.080, 54.666],
    ["M9", 259.080, 60.000],
    ["M9", 259.080, 65.333],
    ["M9", 307.080, 14.666],
    ["M9", 307.080, 20.000],
    ["M9", 307.080, 25.333],
    ["M9", 299.080, 14.666],
    ["M9", 299.080, 20.000],
    ["M9", 299.080, 25.333],
    ["M9", 307.080, 94.666],
    ["M9", 307.080, 100.000],
    ["M9", 307.080, 105.333],
    ["M9", 299.080, 94.666],
    ["M9", 299.080, 100.000],
    ["M9", 299.080, 105.333],
    ["M9", 347.080, 54.666],
    ["M9", 347.080, 60.000],
    ["M9", 347.080, 65.333],
    ["M9", 339.080, 54.666],
    ["M9", 339.080, 60.000],
    ["M9", 339.080, 65.333],
    ["M9", 387.080, 14.666],
    ["M9", 387.080, 20.000],
    ["M9", 387.080, 25.333],
    ["M9", 379.080, 14.666],
    ["M9", 379.080, 20.000],
    ["M9", 379.080, 25.333],
    ["M9", 387.080, 94.666],
    ["M9", 387.080, 100.000],
    ["M9", 387.080, 105.333],
    ["M9", 379.080, 94.666],
    ["M9", 379.080, 100.000],
    ["M9", 379.080, 105.333],
    ["M9", 427.080, 54.666],
    ["M9", 427.080, 60.000],
    ["M9", 427.080, 65.333],
    ["M9", 419.080, 54.666],
    ["M9", 419.080, 60.000],
    ["M9", 419.080, 65.333],
    ["M9", 467.080, 14.666],
    ["M9", 467.080, 20.000],
    ["M9", 467.080, 25.333],
    ["M9", 459.080, 14.666],
    ["M9", 459.080, 20.000],
    ["M9", 459.080, 25.333],
    ["M9", 467.080, 94.666],
    ["M9", 467.080, 100.000],
    ["M9", 467.080, 105.333],
    ["M9", 459.080, 94.666],
    ["M9", 459.080, 100.000],
    ["M9", 459.080, 105.333],
    ["M9", 507.080, 54.666],
    ["M9", 507.080, 60.000],
    ["M9", 507.080, 65.333],
    ["M9", 499.080, 54.666],
    ["M9", 499.080, 60.000],
    ["M9", 499.080, 65.333],
    ["M9", 547.080, 14.666],
    ["M9", 547.080, 20.000],
    ["M9", 547.080, 25.333],
    ["M9", 539.080, 14.666],
    ["M9", 539.080, 20.000],
    ["M9", 539.080, 25.333],
    ["M9", 547.080, 94.666],
    ["M9", 547.080, 100.000],
    ["M9", 547.080, 105.333],
    ["M9", 539.080, 94.666],
    ["M9", 539.080, 100.000],
    ["M9", 539.080, 105.333],
    ["M9", 587.080, 54.666],
    ["M9", 587.080, 60.000],
    ["M9", 587.080, 65.333],
    ["M9", 579.080, 54.666],
    ["M9", 579.080, 60.000],
    ["M9", 579.080, 65.333],
    ["M9", 627.080, 14.666],
    ["M9", 627.080, 20.000],
    ["M9", 627.080, 25.333],
    ["M9", 619.080, 14.666],
    ["M9", 619.080, 20.000],
    ["M9", 619.080, 25.333],
    ["M9", 627.080, 94.666],
    ["M9", 627.080, 100.000],
    ["M9", 627.080, 105.333],
    ["M9", 619.080, 94.666],
    ["M9", 619.080, 100.000],
    ["M9", 619.080, 105.333],
    ["M9", 667.080, 54.666],
    ["M9", 667.080, 60.000],
    ["M9", 667.080, 65.333],
    ["M9", 659.080, 54.666],
    ["M9", 659.080, 60.000],
    ["M9", 659.080, 65.333],
    ["M9", 707.080, 14.666],
    ["M9", 707.080, 20.000],
    ["M9", 707.080, 25.333],
    ["M9", 699.080, 14.666],
    ["M9", 699.080, 20.000],
    ["M9", 699.080, 25.333],
    ["M9", 707.080, 94.666],
    ["M9", 707.080, 100.000],
    ["M9", 707.080, 105.333],
    ["M9", 699.080, 94.666],
    ["M9", 699.080, 100.000],
    ["M9", 699.080, 105.333],
    ["M9", 747.080, 54.666],
    ["M9", 747.080, 60.000],
    ["M9", 747.080, 65.333],
    ["M9", 739.080, 54.666],
    ["M9", 739.080, 60.000],
    ["M9", 739.080, 65.333],
    ["M9", 787.080, 14.666],
    ["M9", 787.080, 20.000],
    ["M9", 787.080, 25.333],
    ["M9", 779.080, 14.666],
    ["M9", 779.080, 20.000],
    ["M9", 779.080, 25.333],
    ["M9", 787.080, 94.666],
    ["M9", 787.080, 100.000],
    ["M9", 787.080, 105.333],
    ["M9", 779.080, 94.666],
    ["M9", 779.080, 100.000],
    ["M9", 779.080, 105.333],
    ["M9", 827.080, 54.666],
    ["M9", 827.080, 60.000],
    ["M9", 827.080, 65.333],
    ["M9", 819.080, 54.666],
    ["M9", 819.080, 60.000],
    ["M9", 819.080, 65.333],
    ["M9", 867.080, 14.666],
    ["M9", 867.080, 20.000],
    ["M9", 867.080, 25.333],
    ["M9", 859.080, 14.666],
    ["M9", 859.080, 20.000],
    ["M9", 859.080, 25.333],
    ["M9", 867.080, 94.666],
    ["M9", 867.080, 100.000],
    ["M9", 867.080, 105.333],
    ["M9", 859.080, 94.666],
    ["M9", 859.080, 100.000],
    ["M9", 859.080, 105.333],
    ["M9", 907.080, 54.666],
    ["M9", 907.080, 60.000],
    ["M9", 907.080, 65.333],
    ["M9", 899.080, 54.666],
    ["M9", 899.080, 60.000],
    ["M9", 899.080, 65.333],
    ["M9", 947.080, 14.666],
    ["M9", 947.080, 20.000],
    ["M9", 947.080, 25.333],
    ["M9", 939.080, 14.666],
    ["M9", 939.080, 20.000],
    ["M9", 939.080, 25.333],
    ["M9", 947.080, 94.666],
    ["M9", 947.080, 100.000],
    ["M9", 947.080, 105.333],
    ["M9", 939.080, 94.666],
    ["M9", 939.080, 100.000],
    ["M9", 939.080, 105.333],
    ["M9", 987.080, 54.666],
    ["M9", 987.080, 60.000],
    ["M9", 987.080, 65.333],
    ["M9", 979.080, 54.666],
    ["M9", 979.080, 60.000],
    ["M9", 979.080, 65.333],
]
