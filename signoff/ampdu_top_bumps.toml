# Generated: the bump model's source points, written by flow/scripts/top_bumps.tcl into the top's
# layout results and copied here by 'make bump-model'. Regenerate it whenever the top's outline changes.
[power]
sources.VDD = [["M9", 15.080, 9.000], ["M9", 15.080, 15.000], ["M9", 15.080, 21.000], ["M9", 7.080, 9.000], ["M9", 7.080, 15.000], ["M9", 7.080, 21.000], ["M9", 95.080, 9.000], ["M9", 95.080, 15.000], ["M9", 95.080, 21.000], ["M9", 87.080, 9.000], ["M9", 87.080, 15.000], ["M9", 87.080, 21.000], ["M9", 175.080, 9.000], ["M9", 175.080, 15.000], ["M9", 175.080, 21.000], ["M9", 167.080, 9.000], ["M9", 167.080, 15.000], ["M9", 167.080, 21.000], ["M9", 255.080, 9.000], ["M9", 255.080, 15.000], ["M9", 255.080, 21.000], ["M9", 247.080, 9.000], ["M9", 247.080, 15.000], ["M9", 247.080, 21.000], ["M9", 335.080, 9.000], ["M9", 335.080, 15.000], ["M9", 335.080, 21.000], ["M9", 327.080, 9.000], ["M9", 327.080, 15.000], ["M9", 327.080, 21.000], ["M9", 415.080, 9.000], ["M9", 415.080, 15.000], ["M9", 415.080, 21.000], ["M9", 407.080, 9.000], ["M9", 407.080, 15.000], ["M9", 407.080, 21.000], ["M9", 495.080, 9.000], ["M9", 495.080, 15.000], ["M9", 495.080, 21.000], ["M9", 487.080, 9.000], ["M9", 487.080, 15.000], ["M9", 487.080, 21.000], ["M9", 55.080, 49.000], ["M9", 55.080, 55.000], ["M9", 55.080, 61.000], ["M9", 47.080, 49.000], ["M9", 47.080, 55.000], ["M9", 47.080, 61.000], ["M9", 135.080, 49.000], ["M9", 135.080, 55.000], ["M9", 135.080, 61.000], ["M9", 127.080, 49.000], ["M9", 127.080, 55.000], ["M9", 127.080, 61.000], ["M9", 215.080, 49.000], ["M9", 215.080, 55.000], ["M9", 215.080, 61.000], ["M9", 207.080, 49.000], ["M9", 207.080, 55.000], ["M9", 207.080, 61.000], ["M9", 295.080, 49.000], ["M9", 295.080, 55.000], ["M9", 295.080, 61.000], ["M9", 287.080, 49.000], ["M9", 287.080, 55.000], ["M9", 287.080, 61.000], ["M9", 375.080, 49.000], ["M9", 375.080, 55.000], ["M9", 375.080, 61.000], ["M9", 367.080, 49.000], ["M9", 367.080, 55.000], ["M9", 367.080, 61.000], ["M9", 455.080, 49.000], ["M9", 455.080, 55.000], ["M9", 455.080, 61.000], ["M9", 447.080, 49.000], ["M9", 447.080, 55.000], ["M9", 447.080, 61.000], ["M9", 535.080, 49.000], ["M9", 535.080, 55.000], ["M9", 535.080, 61.000], ["M9", 527.080, 49.000], ["M9", 527.080, 55.000], ["M9", 527.080, 61.000], ["M9", 15.080, 89.000], ["M9", 15.080, 95.000], ["M9", 15.080, 101.000], ["M9", 7.080, 89.000], ["M9", 7.080, 95.000], ["M9", 7.080, 101.000], ["M9", 95.080, 89.000], ["M9", 95.080, 95.000], ["M9", 95.080, 101.000], ["M9", 87.080, 89.000], ["M9", 87.080, 95.000], ["M9", 87.080, 101.000], ["M9", 175.080, 89.000], ["M9", 175.080, 95.000], ["M9", 175.080, 101.000], ["M9", 167.080, 89.000], ["M9", 167.080, 95.000], ["M9", 167.080, 101.000], ["M9", 255.080, 89.000], ["M9", 255.080, 95.000], ["M9", 255.080, 101.000], ["M9", 247.080, 89.000], ["M9", 247.080, 95.000], ["M9", 247.080, 101.000], ["M9", 335.080, 89.000], ["M9", 335.080, 95.000], ["M9", 335.080, 101.000], ["M9", 327.080, 89.000], ["M9", 327.080, 95.000], ["M9", 327.080, 101.000], ["M9", 415.080, 89.000], ["M9", 415.080, 95.000], ["M9", 415.080, 101.000], ["M9", 407.080, 89.000], ["M9", 407.080, 95.000], ["M9", 407.080, 101.000], ["M9", 495.080, 89.000], ["M9", 495.080, 95.000], ["M9", 495.080, 101.000], ["M9", 487.080, 89.000], ["M9", 487.080, 95.000], ["M9", 487.080, 101.000], ["M9", 55.080, 129.000], ["M9", 55.080, 135.000], ["M9", 55.080, 141.000], ["M9", 47.080, 129.000], ["M9", 47.080, 135.000], ["M9", 47.080, 141.000], ["M9", 135.080, 129.000], ["M9", 135.080, 135.000], ["M9", 135.080, 141.000], ["M9", 127.080, 129.000], ["M9", 127.080, 135.000], ["M9", 127.080, 141.000], ["M9", 215.080, 129.000], ["M9", 215.080, 135.000], ["M9", 215.080, 141.000], ["M9", 207.080, 129.000], ["M9", 207.080, 135.000], ["M9", 207.080, 141.000], ["M9", 295.080, 129.000], ["M9", 295.080, 135.000], ["M9", 295.080, 141.000], ["M9", 287.080, 129.000], ["M9", 287.080, 135.000], ["M9", 287.080, 141.000], ["M9", 375.080, 129.000], ["M9", 375.080, 135.000], ["M9", 375.080, 141.000], ["M9", 367.080, 129.000], ["M9", 367.080, 135.000], ["M9", 367.080, 141.000], ["M9", 455.080, 129.000], ["M9", 455.080, 135.000], ["M9", 455.080, 141.000], ["M9", 447.080, 129.000], ["M9", 447.080, 135.000], ["M9", 447.080, 141.000], ["M9", 535.080, 129.000], ["M9", 535.080, 135.000], ["M9", 535.080, 141.000], ["M9", 527.080, 129.000], ["M9", 527.080, 135.000], ["M9", 527.080, 141.000], ["M9", 15.080, 169.000], ["M9", 15.080, 175.000], ["M9", 15.080, 181.000], ["M9", 7.080, 169.000], ["M9", 7.080, 175.000], ["M9", 7.080, 181.000], ["M9", 95.080, 169.000], ["M9", 95.080, 175.000], ["M9", 95.080, 181.000], ["M9", 87.080, 169.000], ["M9", 87.080, 175.000], ["M9", 87.080, 181.000], ["M9", 175.080, 169.000], ["M9", 175.080, 175.000], ["M9", 175.080, 181.000], ["M9", 167.080, 169.000], ["M9", 167.080, 175.000], ["M9", 167.080, 181.000], ["M9", 255.080, 169.000], ["M9", 255.080, 175.000], ["M9", 255.080, 181.000], ["M9", 247.080, 169.000], ["M9", 247.080, 175.000], ["M9", 247.080, 181.000], ["M9", 335.080, 169.000], ["M9", 335.080, 175.000], ["M9", 335.080, 181.000], ["M9", 327.080, 169.000], ["M9", 327.080, 175.000], ["M9", 327.080, 181.000], ["M9", 415.080, 169.000], ["M9", 415.080, 175.000], ["M9", 415.080, 181.000], ["M9", 407.080, 169.000], ["M9", 407.080, 175.000], ["M9", 407.080, 181.000], ["M9", 495.080, 169.000], ["M9", 495.080, 175.000], ["M9", 495.080, 181.000], ["M9", 487.080, 169.000], ["M9", 487.080, 175.000], ["M9", 487.080, 181.000], ["M9", 55.080, 209.000], ["M9", 55.080, 215.000], ["M9", 55.080, 221.000], ["M9", 47.080, 209.000], ["M9", 47.080, 215.000], ["M9", 47.080, 221.000], ["M9", 135.080, 209.000], ["M9", 135.080, 215.000], ["M9", 135.080, 221.000], ["M9", 127.080, 209.000], ["M9", 127.080, 215.000], ["M9", 127.080, 221.000], ["M9", 215.080, 209.000], ["M9", 215.080, 215.000], ["M9", 215.080, 221.000], ["M9", 207.080, 209.000], ["M9", 207.080, 215.000], ["M9", 207.080, 221.000], ["M9", 295.080, 209.000], ["M9", 295.080, 215.000], ["M9", 295.080, 221.000], ["M9", 287.080, 209.000], ["M9", 287.080, 215.000], ["M9", 287.080, 221.000], ["M9", 375.080, 209.000], ["M9", 375.080, 215.000], ["M9", 375.080, 221.000], ["M9", 367.080, 209.000], ["M9", 367.080, 215.000], ["M9", 367.080, 221.000], ["M9", 455.080, 209.000], ["M9", 455.080, 215.000], ["M9", 455.080, 221.000], ["M9", 447.080, 209.000], ["M9", 447.080, 215.000], ["M9", 447.080, 221.000], ["M9", 535.080, 209.000], ["M9", 535.080, 215.000], ["M9", 535.080, 221.000], ["M9", 527.080, 209.000], ["M9", 527.080, 215.000], ["M9", 527.080, 221.000], ["M9", 15.080, 249.000], ["M9", 15.080, 255.000], ["M9", 15.080, 261.000], ["M9", 7.080, 249.000], ["M9", 7.080, 255.000], ["M9", 7.080, 261.000], ["M9", 95.080, 249.000], ["M9", 95.080, 255.000], ["M9", 95.080, 261.000], ["M9", 87.080, 249.000], ["M9", 87.080, 255.000], ["M9", 87.080, 261.000], ["M9", 175.080, 249.000], ["M9", 175.080, 255.000], ["M9", 175.080, 261.000], ["M9", 167.080, 249.000], ["M9", 167.080, 255.000], ["M9", 167.080, 261.000], ["M9", 255.080, 249.000], ["M9", 255.080, 255.000], ["M9", 255.080, 261.000], ["M9", 247.080, 249.000], ["M9", 247.080, 255.000], ["M9", 247.080, 261.000], ["M9", 335.080, 249.000], ["M9", 335.080, 255.000], ["M9", 335.080, 261.000], ["M9", 327.080, 249.000], ["M9", 327.080, 255.000], ["M9", 327.080, 261.000], ["M9", 415.080, 249.000], ["M9", 415.080, 255.000], ["M9", 415.080, 261.000], ["M9", 407.080, 249.000], ["M9", 407.080, 255.000], ["M9", 407.080, 261.000], ["M9", 495.080, 249.000], ["M9", 495.080, 255.000], ["M9", 495.080, 261.000], ["M9", 487.080, 249.000], ["M9", 487.080, 255.000], ["M9", 487.080, 261.000]]
sources.VSS = [["M9", 51.080, 9.000], ["M9", 51.080, 15.000], ["M9", 51.080, 21.000], ["M9", 43.080, 9.000], ["M9", 43.080, 15.000], ["M9", 43.080, 21.000], ["M9", 131.080, 9.000], ["M9", 131.080, 15.000], ["M9", 131.080, 21.000], ["M9", 123.080, 9.000], ["M9", 123.080, 15.000], ["M9", 123.080, 21.000], ["M9", 211.080, 9.000], ["M9", 211.080, 15.000], ["M9", 211.080, 21.000], ["M9", 203.080, 9.000], ["M9", 203.080, 15.000], ["M9", 203.080, 21.000], ["M9", 291.080, 9.000], ["M9", 291.080, 15.000], ["M9", 291.080, 21.000], ["M9", 283.080, 9.000], ["M9", 283.080, 15.000], ["M9", 283.080, 21.000], ["M9", 371.080, 9.000], ["M9", 371.080, 15.000], ["M9", 371.080, 21.000], ["M9", 363.080, 9.000], ["M9", 363.080, 15.000], ["M9", 363.080, 21.000], ["M9", 451.080, 9.000], ["M9", 451.080, 15.000], ["M9", 451.080, 21.000], ["M9", 443.080, 9.000], ["M9", 443.080, 15.000], ["M9", 443.080, 21.000], ["M9", 531.080, 9.000], ["M9", 531.080, 15.000], ["M9", 531.080, 21.000], ["M9", 523.080, 9.000], ["M9", 523.080, 15.000], ["M9", 523.080, 21.000], ["M9", 11.080, 49.000], ["M9", 11.080, 55.000], ["M9", 11.080, 61.000], ["M9", 3.080, 49.000], ["M9", 3.080, 55.000], ["M9", 3.080, 61.000], ["M9", 91.080, 49.000], ["M9", 91.080, 55.000], ["M9", 91.080, 61.000], ["M9", 83.080, 49.000], ["M9", 83.080, 55.000], ["M9", 83.080, 61.000], ["M9", 171.080, 49.000], ["M9", 171.080, 55.000], ["M9", 171.080, 61.000], ["M9", 163.080, 49.000], ["M9", 163.080, 55.000], ["M9", 163.080, 61.000], ["M9", 251.080, 49.000], ["M9", 251.080, 55.000], ["M9", 251.080, 61.000], ["M9", 243.080, 49.000], ["M9", 243.080, 55.000], ["M9", 243.080, 61.000], ["M9", 331.080, 49.000], ["M9", 331.080, 55.000], ["M9", 331.080, 61.000], ["M9", 323.080, 49.000], ["M9", 323.080, 55.000], ["M9", 323.080, 61.000], ["M9", 411.080, 49.000], ["M9", 411.080, 55.000], ["M9", 411.080, 61.000], ["M9", 403.080, 49.000], ["M9", 403.080, 55.000], ["M9", 403.080, 61.000], ["M9", 491.080, 49.000], ["M9", 491.080, 55.000], ["M9", 491.080, 61.000], ["M9", 483.080, 49.000], ["M9", 483.080, 55.000], ["M9", 483.080, 61.000], ["M9", 51.080, 89.000], ["M9", 51.080, 95.000], ["M9", 51.080, 101.000], ["M9", 43.080, 89.000], ["M9", 43.080, 95.000], ["M9", 43.080, 101.000], ["M9", 131.080, 89.000], ["M9", 131.080, 95.000], ["M9", 131.080, 101.000], ["M9", 123.080, 89.000], ["M9", 123.080, 95.000], ["M9", 123.080, 101.000], ["M9", 211.080, 89.000], ["M9", 211.080, 95.000], ["M9", 211.080, 101.000], ["M9", 203.080, 89.000], ["M9", 203.080, 95.000], ["M9", 203.080, 101.000], ["M9", 291.080, 89.000], ["M9", 291.080, 95.000], ["M9", 291.080, 101.000], ["M9", 283.080, 89.000], ["M9", 283.080, 95.000], ["M9", 283.080, 101.000], ["M9", 371.080, 89.000], ["M9", 371.080, 95.000], ["M9", 371.080, 101.000], ["M9", 363.080, 89.000], ["M9", 363.080, 95.000], ["M9", 363.080, 101.000], ["M9", 451.080, 89.000], ["M9", 451.080, 95.000], ["M9", 451.080, 101.000], ["M9", 443.080, 89.000], ["M9", 443.080, 95.000], ["M9", 443.080, 101.000], ["M9", 531.080, 89.000], ["M9", 531.080, 95.000], ["M9", 531.080, 101.000], ["M9", 523.080, 89.000], ["M9", 523.080, 95.000], ["M9", 523.080, 101.000], ["M9", 11.080, 129.000], ["M9", 11.080, 135.000], ["M9", 11.080, 141.000], ["M9", 3.080, 129.000], ["M9", 3.080, 135.000], ["M9", 3.080, 141.000], ["M9", 91.080, 129.000], ["M9", 91.080, 135.000], ["M9", 91.080, 141.000], ["M9", 83.080, 129.000], ["M9", 83.080, 135.000], ["M9", 83.080, 141.000], ["M9", 171.080, 129.000], ["M9", 171.080, 135.000], ["M9", 171.080, 141.000], ["M9", 163.080, 129.000], ["M9", 163.080, 135.000], ["M9", 163.080, 141.000], ["M9", 251.080, 129.000], ["M9", 251.080, 135.000], ["M9", 251.080, 141.000], ["M9", 243.080, 129.000], ["M9", 243.080, 135.000], ["M9", 243.080, 141.000], ["M9", 331.080, 129.000], ["M9", 331.080, 135.000], ["M9", 331.080, 141.000], ["M9", 323.080, 129.000], ["M9", 323.080, 135.000], ["M9", 323.080, 141.000], ["M9", 411.080, 129.000], ["M9", 411.080, 135.000], ["M9", 411.080, 141.000], ["M9", 403.080, 129.000], ["M9", 403.080, 135.000], ["M9", 403.080, 141.000], ["M9", 491.080, 129.000], ["M9", 491.080, 135.000], ["M9", 491.080, 141.000], ["M9", 483.080, 129.000], ["M9", 483.080, 135.000], ["M9", 483.080, 141.000], ["M9", 51.080, 169.000], ["M9", 51.080, 175.000], ["M9", 51.080, 181.000], ["M9", 43.080, 169.000], ["M9", 43.080, 175.000], ["M9", 43.080, 181.000], ["M9", 131.080, 169.000], ["M9", 131.080, 175.000], ["M9", 131.080, 181.000], ["M9", 123.080, 169.000], ["M9", 123.080, 175.000], ["M9", 123.080, 181.000], ["M9", 211.080, 169.000], ["M9", 211.080, 175.000], ["M9", 211.080, 181.000], ["M9", 203.080, 169.000], ["M9", 203.080, 175.000], ["M9", 203.080, 181.000], ["M9", 291.080, 169.000], ["M9", 291.080, 175.000], ["M9", 291.080, 181.000], ["M9", 283.080, 169.000], ["M9", 283.080, 175.000], ["M9", 283.080, 181.000], ["M9", 371.080, 169.000], ["M9", 371.080, 175.000], ["M9", 371.080, 181.000], ["M9", 363.080, 169.000], ["M9", 363.080, 175.000], ["M9", 363.080, 181.000], ["M9", 451.080, 169.000], ["M9", 451.080, 175.000], ["M9", 451.080, 181.000], ["M9", 443.080, 169.000], ["M9", 443.080, 175.000], ["M9", 443.080, 181.000], ["M9", 531.080, 169.000], ["M9", 531.080, 175.000], ["M9", 531.080, 181.000], ["M9", 523.080, 169.000], ["M9", 523.080, 175.000], ["M9", 523.080, 181.000], ["M9", 11.080, 209.000], ["M9", 11.080, 215.000], ["M9", 11.080, 221.000], ["M9", 3.080, 209.000], ["M9", 3.080, 215.000], ["M9", 3.080, 221.000], ["M9", 91.080, 209.000], ["M9", 91.080, 215.000], ["M9", 91.080, 221.000], ["M9", 83.080, 209.000], ["M9", 83.080, 215.000], ["M9", 83.080, 221.000], ["M9", 171.080, 209.000], ["M9", 171.080, 215.000], ["M9", 171.080, 221.000], ["M9", 163.080, 209.000], ["M9", 163.080, 215.000], ["M9", 163.080, 221.000], ["M9", 251.080, 209.000], ["M9", 251.080, 215.000], ["M9", 251.080, 221.000], ["M9", 243.080, 209.000], ["M9", 243.080, 215.000], ["M9", 243.080, 221.000], ["M9", 331.080, 209.000], ["M9", 331.080, 215.000], ["M9", 331.080, 221.000], ["M9", 323.080, 209.000], ["M9", 323.080, 215.000], ["M9", 323.080, 221.000], ["M9", 411.080, 209.000], ["M9", 411.080, 215.000], ["M9", 411.080, 221.000], ["M9", 403.080, 209.000], ["M9", 403.080, 215.000], ["M9", 403.080, 221.000], ["M9", 491.080, 209.000], ["M9", 491.080, 215.000], ["M9", 491.080, 221.000], ["M9", 483.080, 209.000], ["M9", 483.080, 215.000], ["M9", 483.080, 221.000], ["M9", 51.080, 249.000], ["M9", 51.080, 255.000], ["M9", 51.080, 261.000], ["M9", 43.080, 249.000], ["M9", 43.080, 255.000], ["M9", 43.080, 261.000], ["M9", 131.080, 249.000], ["M9", 131.080, 255.000], ["M9", 131.080, 261.000], ["M9", 123.080, 249.000], ["M9", 123.080, 255.000], ["M9", 123.080, 261.000], ["M9", 211.080, 249.000], ["M9", 211.080, 255.000], ["M9", 211.080, 261.000], ["M9", 203.080, 249.000], ["M9", 203.080, 255.000], ["M9", 203.080, 261.000], ["M9", 291.080, 249.000], ["M9", 291.080, 255.000], ["M9", 291.080, 261.000], ["M9", 283.080, 249.000], ["M9", 283.080, 255.000], ["M9", 283.080, 261.000], ["M9", 371.080, 249.000], ["M9", 371.080, 255.000], ["M9", 371.080, 261.000], ["M9", 363.080, 249.000], ["M9", 363.080, 255.000], ["M9", 363.080, 261.000], ["M9", 451.080, 249.000], ["M9", 451.080, 255.000], ["M9", 451.080, 261.000], ["M9", 443.080, 249.000], ["M9", 443.080, 255.000], ["M9", 443.080, 261.000], ["M9", 531.080, 249.000], ["M9", 531.080, 255.000], ["M9", 531.080, 261.000], ["M9", 523.080, 249.000], ["M9", 523.080, 255.000], ["M9", 523.080, 261.000]]
