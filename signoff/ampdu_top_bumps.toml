# Generated: the bump model's source points, written by flow/scripts/top_bumps.tcl into the top's
# layout results and copied here by 'make bump-model'. Regenerate it whenever the top's outline changes.
[power]
sources.VDD = [["M9", 23.080, 14.000], ["M9", 23.080, 20.000], ["M9", 23.080, 26.000], ["M9", 15.080, 14.000], ["M9", 15.080, 20.000], ["M9", 15.080, 26.000], ["M9", 103.080, 14.000], ["M9", 103.080, 20.000], ["M9", 103.080, 26.000], ["M9", 95.080, 14.000], ["M9", 95.080, 20.000], ["M9", 95.080, 26.000], ["M9", 183.080, 14.000], ["M9", 183.080, 20.000], ["M9", 183.080, 26.000], ["M9", 175.080, 14.000], ["M9", 175.080, 20.000], ["M9", 175.080, 26.000], ["M9", 263.080, 14.000], ["M9", 263.080, 20.000], ["M9", 263.080, 26.000], ["M9", 255.080, 14.000], ["M9", 255.080, 20.000], ["M9", 255.080, 26.000], ["M9", 343.080, 14.000], ["M9", 343.080, 20.000], ["M9", 343.080, 26.000], ["M9", 335.080, 14.000], ["M9", 335.080, 20.000], ["M9", 335.080, 26.000], ["M9", 423.080, 14.000], ["M9", 423.080, 20.000], ["M9", 423.080, 26.000], ["M9", 415.080, 14.000], ["M9", 415.080, 20.000], ["M9", 415.080, 26.000], ["M9", 503.080, 14.000], ["M9", 503.080, 20.000], ["M9", 503.080, 26.000], ["M9", 495.080, 14.000], ["M9", 495.080, 20.000], ["M9", 495.080, 26.000], ["M9", 63.080, 54.000], ["M9", 63.080, 60.000], ["M9", 63.080, 66.000], ["M9", 55.080, 54.000], ["M9", 55.080, 60.000], ["M9", 55.080, 66.000], ["M9", 143.080, 54.000], ["M9", 143.080, 60.000], ["M9", 143.080, 66.000], ["M9", 135.080, 54.000], ["M9", 135.080, 60.000], ["M9", 135.080, 66.000], ["M9", 223.080, 54.000], ["M9", 223.080, 60.000], ["M9", 223.080, 66.000], ["M9", 215.080, 54.000], ["M9", 215.080, 60.000], ["M9", 215.080, 66.000], ["M9", 303.080, 54.000], ["M9", 303.080, 60.000], ["M9", 303.080, 66.000], ["M9", 295.080, 54.000], ["M9", 295.080, 60.000], ["M9", 295.080, 66.000], ["M9", 383.080, 54.000], ["M9", 383.080, 60.000], ["M9", 383.080, 66.000], ["M9", 375.080, 54.000], ["M9", 375.080, 60.000], ["M9", 375.080, 66.000], ["M9", 463.080, 54.000], ["M9", 463.080, 60.000], ["M9", 463.080, 66.000], ["M9", 455.080, 54.000], ["M9", 455.080, 60.000], ["M9", 455.080, 66.000], ["M9", 535.080, 54.000], ["M9", 535.080, 60.000], ["M9", 535.080, 66.000], ["M9", 23.080, 94.000], ["M9", 23.080, 100.000], ["M9", 23.080, 106.000], ["M9", 15.080, 94.000], ["M9", 15.080, 100.000], ["M9", 15.080, 106.000], ["M9", 103.080, 94.000], ["M9", 103.080, 100.000], ["M9", 103.080, 106.000], ["M9", 95.080, 94.000], ["M9", 95.080, 100.000], ["M9", 95.080, 106.000], ["M9", 183.080, 94.000], ["M9", 183.080, 100.000], ["M9", 183.080, 106.000], ["M9", 175.080, 94.000], ["M9", 175.080, 100.000], ["M9", 175.080, 106.000], ["M9", 263.080, 94.000], ["M9", 263.080, 100.000], ["M9", 263.080, 106.000], ["M9", 255.080, 94.000], ["M9", 255.080, 100.000], ["M9", 255.080, 106.000], ["M9", 343.080, 94.000], ["M9", 343.080, 100.000], ["M9", 343.080, 106.000], ["M9", 335.080, 94.000], ["M9", 335.080, 100.000], ["M9", 335.080, 106.000], ["M9", 423.080, 94.000], ["M9", 423.080, 100.000], ["M9", 423.080, 106.000], ["M9", 415.080, 94.000], ["M9", 415.080, 100.000], ["M9", 415.080, 106.000], ["M9", 503.080, 94.000], ["M9", 503.080, 100.000], ["M9", 503.080, 106.000], ["M9", 495.080, 94.000], ["M9", 495.080, 100.000], ["M9", 495.080, 106.000], ["M9", 63.080, 134.000], ["M9", 63.080, 140.000], ["M9", 63.080, 146.000], ["M9", 55.080, 134.000], ["M9", 55.080, 140.000], ["M9", 55.080, 146.000], ["M9", 143.080, 134.000], ["M9", 143.080, 140.000], ["M9", 143.080, 146.000], ["M9", 135.080, 134.000], ["M9", 135.080, 140.000], ["M9", 135.080, 146.000], ["M9", 223.080, 134.000], ["M9", 223.080, 140.000], ["M9", 223.080, 146.000], ["M9", 215.080, 134.000], ["M9", 215.080, 140.000], ["M9", 215.080, 146.000], ["M9", 303.080, 134.000], ["M9", 303.080, 140.000], ["M9", 303.080, 146.000], ["M9", 295.080, 134.000], ["M9", 295.080, 140.000], ["M9", 295.080, 146.000], ["M9", 383.080, 134.000], ["M9", 383.080, 140.000], ["M9", 383.080, 146.000], ["M9", 375.080, 134.000], ["M9", 375.080, 140.000], ["M9", 375.080, 146.000], ["M9", 463.080, 134.000], ["M9", 463.080, 140.000], ["M9", 463.080, 146.000], ["M9", 455.080, 134.000], ["M9", 455.080, 140.000], ["M9", 455.080, 146.000], ["M9", 535.080, 134.000], ["M9", 535.080, 140.000], ["M9", 535.080, 146.000], ["M9", 23.080, 174.000], ["M9", 23.080, 180.000], ["M9", 23.080, 186.000], ["M9", 15.080, 174.000], ["M9", 15.080, 180.000], ["M9", 15.080, 186.000], ["M9", 103.080, 174.000], ["M9", 103.080, 180.000], ["M9", 103.080, 186.000], ["M9", 95.080, 174.000], ["M9", 95.080, 180.000], ["M9", 95.080, 186.000], ["M9", 183.080, 174.000], ["M9", 183.080, 180.000], ["M9", 183.080, 186.000], ["M9", 175.080, 174.000], ["M9", 175.080, 180.000], ["M9", 175.080, 186.000], ["M9", 263.080, 174.000], ["M9", 263.080, 180.000], ["M9", 263.080, 186.000], ["M9", 255.080, 174.000], ["M9", 255.080, 180.000], ["M9", 255.080, 186.000], ["M9", 343.080, 174.000], ["M9", 343.080, 180.000], ["M9", 343.080, 186.000], ["M9", 335.080, 174.000], ["M9", 335.080, 180.000], ["M9", 335.080, 186.000], ["M9", 423.080, 174.000], ["M9", 423.080, 180.000], ["M9", 423.080, 186.000], ["M9", 415.080, 174.000], ["M9", 415.080, 180.000], ["M9", 415.080, 186.000], ["M9", 503.080, 174.000], ["M9", 503.080, 180.000], ["M9", 503.080, 186.000], ["M9", 495.080, 174.000], ["M9", 495.080, 180.000], ["M9", 495.080, 186.000], ["M9", 63.080, 214.000], ["M9", 63.080, 220.000], ["M9", 63.080, 226.000], ["M9", 55.080, 214.000], ["M9", 55.080, 220.000], ["M9", 55.080, 226.000], ["M9", 143.080, 214.000], ["M9", 143.080, 220.000], ["M9", 143.080, 226.000], ["M9", 135.080, 214.000], ["M9", 135.080, 220.000], ["M9", 135.080, 226.000], ["M9", 223.080, 214.000], ["M9", 223.080, 220.000], ["M9", 223.080, 226.000], ["M9", 215.080, 214.000], ["M9", 215.080, 220.000], ["M9", 215.080, 226.000], ["M9", 303.080, 214.000], ["M9", 303.080, 220.000], ["M9", 303.080, 226.000], ["M9", 295.080, 214.000], ["M9", 295.080, 220.000], ["M9", 295.080, 226.000], ["M9", 383.080, 214.000], ["M9", 383.080, 220.000], ["M9", 383.080, 226.000], ["M9", 375.080, 214.000], ["M9", 375.080, 220.000], ["M9", 375.080, 226.000], ["M9", 463.080, 214.000], ["M9", 463.080, 220.000], ["M9", 463.080, 226.000], ["M9", 455.080, 214.000], ["M9", 455.080, 220.000], ["M9", 455.080, 226.000], ["M9", 535.080, 214.000], ["M9", 535.080, 220.000], ["M9", 535.080, 226.000], ["M9", 23.080, 254.000], ["M9", 23.080, 260.000], ["M9", 23.080, 266.000], ["M9", 15.080, 254.000], ["M9", 15.080, 260.000], ["M9", 15.080, 266.000], ["M9", 103.080, 254.000], ["M9", 103.080, 260.000], ["M9", 103.080, 266.000], ["M9", 95.080, 254.000], ["M9", 95.080, 260.000], ["M9", 95.080, 266.000], ["M9", 183.080, 254.000], ["M9", 183.080, 260.000], ["M9", 183.080, 266.000], ["M9", 175.080, 254.000], ["M9", 175.080, 260.000], ["M9", 175.080, 266.000], ["M9", 263.080, 254.000], ["M9", 263.080, 260.000], ["M9", 263.080, 266.000], ["M9", 255.080, 254.000], ["M9", 255.080, 260.000], ["M9", 255.080, 266.000], ["M9", 343.080, 254.000], ["M9", 343.080, 260.000], ["M9", 343.080, 266.000], ["M9", 335.080, 254.000], ["M9", 335.080, 260.000], ["M9", 335.080, 266.000], ["M9", 423.080, 254.000], ["M9", 423.080, 260.000], ["M9", 423.080, 266.000], ["M9", 415.080, 254.000], ["M9", 415.080, 260.000], ["M9", 415.080, 266.000], ["M9", 503.080, 254.000], ["M9", 503.080, 260.000], ["M9", 503.080, 266.000], ["M9", 495.080, 254.000], ["M9", 495.080, 260.000], ["M9", 495.080, 266.000]]
sources.VSS = [["M9", 67.080, 14.000], ["M9", 67.080, 20.000], ["M9", 67.080, 26.000], ["M9", 59.080, 14.000], ["M9", 59.080, 20.000], ["M9", 59.080, 26.000], ["M9", 147.080, 14.000], ["M9", 147.080, 20.000], ["M9", 147.080, 26.000], ["M9", 139.080, 14.000], ["M9", 139.080, 20.000], ["M9", 139.080, 26.000], ["M9", 227.080, 14.000], ["M9", 227.080, 20.000], ["M9", 227.080, 26.000], ["M9", 219.080, 14.000], ["M9", 219.080, 20.000], ["M9", 219.080, 26.000], ["M9", 307.080, 14.000], ["M9", 307.080, 20.000], ["M9", 307.080, 26.000], ["M9", 299.080, 14.000], ["M9", 299.080, 20.000], ["M9", 299.080, 26.000], ["M9", 387.080, 14.000], ["M9", 387.080, 20.000], ["M9", 387.080, 26.000], ["M9", 379.080, 14.000], ["M9", 379.080, 20.000], ["M9", 379.080, 26.000], ["M9", 467.080, 14.000], ["M9", 467.080, 20.000], ["M9", 467.080, 26.000], ["M9", 459.080, 14.000], ["M9", 459.080, 20.000], ["M9", 459.080, 26.000], ["M9", 27.080, 54.000], ["M9", 27.080, 60.000], ["M9", 27.080, 66.000], ["M9", 19.080, 54.000], ["M9", 19.080, 60.000], ["M9", 19.080, 66.000], ["M9", 107.080, 54.000], ["M9", 107.080, 60.000], ["M9", 107.080, 66.000], ["M9", 99.080, 54.000], ["M9", 99.080, 60.000], ["M9", 99.080, 66.000], ["M9", 187.080, 54.000], ["M9", 187.080, 60.000], ["M9", 187.080, 66.000], ["M9", 179.080, 54.000], ["M9", 179.080, 60.000], ["M9", 179.080, 66.000], ["M9", 267.080, 54.000], ["M9", 267.080, 60.000], ["M9", 267.080, 66.000], ["M9", 259.080, 54.000], ["M9", 259.080, 60.000], ["M9", 259.080, 66.000], ["M9", 347.080, 54.000], ["M9", 347.080, 60.000], ["M9", 347.080, 66.000], ["M9", 339.080, 54.000], ["M9", 339.080, 60.000], ["M9", 339.080, 66.000], ["M9", 427.080, 54.000], ["M9", 427.080, 60.000], ["M9", 427.080, 66.000], ["M9", 419.080, 54.000], ["M9", 419.080, 60.000], ["M9", 419.080, 66.000], ["M9", 507.080, 54.000], ["M9", 507.080, 60.000], ["M9", 507.080, 66.000], ["M9", 499.080, 54.000], ["M9", 499.080, 60.000], ["M9", 499.080, 66.000], ["M9", 67.080, 94.000], ["M9", 67.080, 100.000], ["M9", 67.080, 106.000], ["M9", 59.080, 94.000], ["M9", 59.080, 100.000], ["M9", 59.080, 106.000], ["M9", 147.080, 94.000], ["M9", 147.080, 100.000], ["M9", 147.080, 106.000], ["M9", 139.080, 94.000], ["M9", 139.080, 100.000], ["M9", 139.080, 106.000], ["M9", 227.080, 94.000], ["M9", 227.080, 100.000], ["M9", 227.080, 106.000], ["M9", 219.080, 94.000], ["M9", 219.080, 100.000], ["M9", 219.080, 106.000], ["M9", 307.080, 94.000], ["M9", 307.080, 100.000], ["M9", 307.080, 106.000], ["M9", 299.080, 94.000], ["M9", 299.080, 100.000], ["M9", 299.080, 106.000], ["M9", 387.080, 94.000], ["M9", 387.080, 100.000], ["M9", 387.080, 106.000], ["M9", 379.080, 94.000], ["M9", 379.080, 100.000], ["M9", 379.080, 106.000], ["M9", 467.080, 94.000], ["M9", 467.080, 100.000], ["M9", 467.080, 106.000], ["M9", 459.080, 94.000], ["M9", 459.080, 100.000], ["M9", 459.080, 106.000], ["M9", 27.080, 134.000], ["M9", 27.080, 140.000], ["M9", 27.080, 146.000], ["M9", 19.080, 134.000], ["M9", 19.080, 140.000], ["M9", 19.080, 146.000], ["M9", 107.080, 134.000], ["M9", 107.080, 140.000], ["M9", 107.080, 146.000], ["M9", 99.080, 134.000], ["M9", 99.080, 140.000], ["M9", 99.080, 146.000], ["M9", 187.080, 134.000], ["M9", 187.080, 140.000], ["M9", 187.080, 146.000], ["M9", 179.080, 134.000], ["M9", 179.080, 140.000], ["M9", 179.080, 146.000], ["M9", 267.080, 134.000], ["M9", 267.080, 140.000], ["M9", 267.080, 146.000], ["M9", 259.080, 134.000], ["M9", 259.080, 140.000], ["M9", 259.080, 146.000], ["M9", 347.080, 134.000], ["M9", 347.080, 140.000], ["M9", 347.080, 146.000], ["M9", 339.080, 134.000], ["M9", 339.080, 140.000], ["M9", 339.080, 146.000], ["M9", 427.080, 134.000], ["M9", 427.080, 140.000], ["M9", 427.080, 146.000], ["M9", 419.080, 134.000], ["M9", 419.080, 140.000], ["M9", 419.080, 146.000], ["M9", 507.080, 134.000], ["M9", 507.080, 140.000], ["M9", 507.080, 146.000], ["M9", 499.080, 134.000], ["M9", 499.080, 140.000], ["M9", 499.080, 146.000], ["M9", 67.080, 174.000], ["M9", 67.080, 180.000], ["M9", 67.080, 186.000], ["M9", 59.080, 174.000], ["M9", 59.080, 180.000], ["M9", 59.080, 186.000], ["M9", 147.080, 174.000], ["M9", 147.080, 180.000], ["M9", 147.080, 186.000], ["M9", 139.080, 174.000], ["M9", 139.080, 180.000], ["M9", 139.080, 186.000], ["M9", 227.080, 174.000], ["M9", 227.080, 180.000], ["M9", 227.080, 186.000], ["M9", 219.080, 174.000], ["M9", 219.080, 180.000], ["M9", 219.080, 186.000], ["M9", 307.080, 174.000], ["M9", 307.080, 180.000], ["M9", 307.080, 186.000], ["M9", 299.080, 174.000], ["M9", 299.080, 180.000], ["M9", 299.080, 186.000], ["M9", 387.080, 174.000], ["M9", 387.080, 180.000], ["M9", 387.080, 186.000], ["M9", 379.080, 174.000], ["M9", 379.080, 180.000], ["M9", 379.080, 186.000], ["M9", 467.080, 174.000], ["M9", 467.080, 180.000], ["M9", 467.080, 186.000], ["M9", 459.080, 174.000], ["M9", 459.080, 180.000], ["M9", 459.080, 186.000], ["M9", 27.080, 214.000], ["M9", 27.080, 220.000], ["M9", 27.080, 226.000], ["M9", 19.080, 214.000], ["M9", 19.080, 220.000], ["M9", 19.080, 226.000], ["M9", 107.080, 214.000], ["M9", 107.080, 220.000], ["M9", 107.080, 226.000], ["M9", 99.080, 214.000], ["M9", 99.080, 220.000], ["M9", 99.080, 226.000], ["M9", 187.080, 214.000], ["M9", 187.080, 220.000], ["M9", 187.080, 226.000], ["M9", 179.080, 214.000], ["M9", 179.080, 220.000], ["M9", 179.080, 226.000], ["M9", 267.080, 214.000], ["M9", 267.080, 220.000], ["M9", 267.080, 226.000], ["M9", 259.080, 214.000], ["M9", 259.080, 220.000], ["M9", 259.080, 226.000], ["M9", 347.080, 214.000], ["M9", 347.080, 220.000], ["M9", 347.080, 226.000], ["M9", 339.080, 214.000], ["M9", 339.080, 220.000], ["M9", 339.080, 226.000], ["M9", 427.080, 214.000], ["M9", 427.080, 220.000], ["M9", 427.080, 226.000], ["M9", 419.080, 214.000], ["M9", 419.080, 220.000], ["M9", 419.080, 226.000], ["M9", 507.080, 214.000], ["M9", 507.080, 220.000], ["M9", 507.080, 226.000], ["M9", 499.080, 214.000], ["M9", 499.080, 220.000], ["M9", 499.080, 226.000], ["M9", 67.080, 254.000], ["M9", 67.080, 260.000], ["M9", 67.080, 266.000], ["M9", 59.080, 254.000], ["M9", 59.080, 260.000], ["M9", 59.080, 266.000], ["M9", 147.080, 254.000], ["M9", 147.080, 260.000], ["M9", 147.080, 266.000], ["M9", 139.080, 254.000], ["M9", 139.080, 260.000], ["M9", 139.080, 266.000], ["M9", 227.080, 254.000], ["M9", 227.080, 260.000], ["M9", 227.080, 266.000], ["M9", 219.080, 254.000], ["M9", 219.080, 260.000], ["M9", 219.080, 266.000], ["M9", 307.080, 254.000], ["M9", 307.080, 260.000], ["M9", 307.080, 266.000], ["M9", 299.080, 254.000], ["M9", 299.080, 260.000], ["M9", 299.080, 266.000], ["M9", 387.080, 254.000], ["M9", 387.080, 260.000], ["M9", 387.080, 266.000], ["M9", 379.080, 254.000], ["M9", 379.080, 260.000], ["M9", 379.080, 266.000], ["M9", 467.080, 254.000], ["M9", 467.080, 260.000], ["M9", 467.080, 266.000], ["M9", 459.080, 254.000], ["M9", 459.080, 260.000], ["M9", 459.080, 266.000]]
