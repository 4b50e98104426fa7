# Bump feed points of hsr_top, written by flow/scripts/top_ir_early.tcl
# (make -f flow/top.mk top-ir-early); do not edit by hand.
[power]
sources.VDD = [
  ["M9", 18.614, 19.000],
  ["M9", 18.614, 21.000],
  ["M9", 18.614, 23.000],
  ["M9", 18.614, 25.000],
  ["M9", 18.614, 27.000],
  ["M9", 18.614, 29.000],
  ["M9", 18.614, 31.000],
  ["M9", 23.814, 19.000],
  ["M9", 23.814, 21.000],
  ["M9", 23.814, 23.000],
  ["M9", 23.814, 25.000],
  ["M9", 23.814, 27.000],
  ["M9", 23.814, 29.000],
  ["M9", 23.814, 31.000],
  ["M9", 29.014, 19.000],
  ["M9", 29.014, 21.000],
  ["M9", 29.014, 23.000],
  ["M9", 29.014, 25.000],
  ["M9", 29.014, 27.000],
  ["M9", 29.014, 29.000],
  ["M9", 29.014, 31.000],
  ["M9", 18.614, 119.000],
  ["M9", 18.614, 121.000],
  ["M9", 18.614, 123.000],
  ["M9", 18.614, 125.000],
  ["M9", 18.614, 127.000],
  ["M9", 18.614, 129.000],
  ["M9", 18.614, 131.000],
  ["M9", 23.814, 119.000],
  ["M9", 23.814, 121.000],
  ["M9", 23.814, 123.000],
  ["M9", 23.814, 125.000],
  ["M9", 23.814, 127.000],
  ["M9", 23.814, 129.000],
  ["M9", 23.814, 131.000],
  ["M9", 29.014, 119.000],
  ["M9", 29.014, 121.000],
  ["M9", 29.014, 123.000],
  ["M9", 29.014, 125.000],
  ["M9", 29.014, 127.000],
  ["M9", 29.014, 129.000],
  ["M9", 29.014, 131.000],
  ["M9", 18.614, 219.000],
  ["M9", 18.614, 221.000],
  ["M9", 18.614, 223.000],
  ["M9", 18.614, 225.000],
  ["M9", 18.614, 227.000],
  ["M9", 18.614, 229.000],
  ["M9", 18.614, 231.000],
  ["M9", 23.814, 219.000],
  ["M9", 23.814, 221.000],
  ["M9", 23.814, 223.000],
  ["M9", 23.814, 225.000],
  ["M9", 23.814, 227.000],
  ["M9", 23.814, 229.000],
  ["M9", 23.814, 231.000],
  ["M9", 29.014, 219.000],
  ["M9", 29.014, 221.000],
  ["M9", 29.014, 223.000],
  ["M9", 29.014, 225.000],
  ["M9", 29.014, 227.000],
  ["M9", 29.014, 229.000],
  ["M9", 29.014, 231.000],
  ["M9", 18.614, 319.000],
  ["M9", 18.614, 321.000],
  ["M9", 18.614, 323.000],
  ["M9", 18.614, 325.000],
  ["M9", 18.614, 327.000],
  ["M9", 18.614, 329.000],
  ["M9", 18.614, 331.000],
  ["M9", 23.814, 319.000],
  ["M9", 23.814, 321.000],
  ["M9", 23.814, 323.000],
  ["M9", 23.814, 325.000],
  ["M9", 23.814, 327.000],
  ["M9", 23.814, 329.000],
  ["M9", 23.814, 331.000],
  ["M9", 29.014, 319.000],
  ["M9", 29.014, 321.000],
  ["M9", 29.014, 323.000],
  ["M9", 29.014, 325.000],
  ["M9", 29.014, 327.000],
  ["M9", 29.014, 329.000],
  ["M9", 29.014, 331.000],
  ["M9", 18.614, 419.000],
  ["M9", 18.614, 421.000],
  ["M9", 18.614, 423.000],
  ["M9", 18.614, 425.000],
  ["M9", 18.614, 427.000],
  ["M9", 18.614, 429.000],
  ["M9", 18.614, 431.000],
  ["M9", 23.814, 419.000],
  ["M9", 23.814, 421.000],
  ["M9", 23.814, 423.000],
  ["M9", 23.814, 425.000],
  ["M9", 23.814, 427.000],
  ["M9", 23.814, 429.000],
  ["M9", 23.814, 431.000],
  ["M9", 29.014, 419.000],
  ["M9", 29.014, 421.000],
  ["M9", 29.014, 423.000],
  ["M9", 29.014, 425.000],
  ["M9", 29.014, 427.000],
  ["M9", 29.014, 429.000],
  ["M9", 29.014, 431.000],
  ["M9", 18.614, 519.000],
  ["M9", 18.614, 521.000],
  ["M9", 18.614, 523.000],
  ["M9", 18.614, 525.000],
  ["M9", 18.614, 527.000],
  ["M9", 18.614, 529.000],
  ["M9", 18.614, 531.000],
  ["M9", 23.814, 519.000],
  ["M9", 23.814, 521.000],
  ["M9", 23.814, 523.000],
  ["M9", 23.814, 525.000],
  ["M9", 23.814, 527.000],
  ["M9", 23.814, 529.000],
  ["M9", 23.814, 531.000],
  ["M9", 29.014, 519.000],
  ["M9", 29.014, 521.000],
  ["M9", 29.014, 523.000],
  ["M9", 29.014, 525.000],
  ["M9", 29.014, 527.000],
  ["M9", 29.014, 529.000],
  ["M9", 29.014, 531.000],
  ["M9", 18.614, 619.000],
  ["M9", 18.614, 621.000],
  ["M9", 18.614, 623.000],
  ["M9", 18.614, 625.000],
  ["M9", 18.614, 627.000],
  ["M9", 18.614, 629.000],
  ["M9", 18.614, 631.000],
  ["M9", 23.814, 619.000],
  ["M9", 23.814, 621.000],
  ["M9", 23.814, 623.000],
  ["M9", 23.814, 625.000],
  ["M9", 23.814, 627.000],
  ["M9", 23.814, 629.000],
  ["M9", 23.814, 631.000],
  ["M9", 29.014, 619.000],
  ["M9", 29.014, 621.000],
  ["M9", 29.014, 623.000],
  ["M9", 29.014, 625.000],
  ["M9", 29.014, 627.000],
  ["M9", 29.014, 629.000],
  ["M9", 29.014, 631.000],
  ["M9", 70.614, 69.000],
  ["M9", 70.614, 71.000],
  ["M9", 70.614, 73.000],
  ["M9", 70.614, 75.000],
  ["M9", 70.614, 77.000],
  ["M9", 70.614, 79.000],
  ["M9", 70.614, 81.000],
  ["M9", 75.814, 69.000],
  ["M9", 75.814, 71.000],
  ["M9", 75.814, 73.000],
  ["M9", 75.814, 75.000],
  ["M9", 75.814, 77.000],
  ["M9", 75.814, 79.000],
  ["M9", 75.814, 81.000],
  ["M9", 81.014, 69.000],
  ["M9", 81.014, 71.000],
  ["M9", 81.014, 73.000],
  ["M9", 81.014, 75.000],
  ["M9", 81.014, 77.000],
  ["M9", 81.014, 79.000],
  ["M9", 81.014, 81.000],
  ["M9", 70.614, 169.000],
  ["M9", 70.614, 171.000],
  ["M9", 70.614, 173.000],
  ["M9", 70.614, 175.000],
  ["M9", 70.614, 177.000],
  ["M9", 70.614, 179.000],
  ["M9", 70.614, 181.000],
  ["M9", 75.814, 169.000],
  ["M9", 75.814, 171.000],
  ["M9", 75.814, 173.000],
  ["M9", 75.814, 175.000],
  ["M9", 75.814, 177.000],
  ["M9", 75.814, 179.000],
  ["M9", 75.814, 181.000],
  ["M9", 81.014, 169.000],
  ["M9", 81.014, 171.000],
  ["M9", 81.014, 173.000],
  ["M9", 81.014, 175.000],
  ["M9", 81.014, 177.000],
  ["M9", 81.014, 179.000],
  ["M9", 81.014, 181.000],
  ["M9", 70.614, 269.000],
  ["M9", 70.614, 271.000],
  ["M9", 70.614, 273.000],
  ["M9", 70.614, 275.000],
  ["M9", 70.614, 277.000],
  ["M9", 70.614, 279.000],
  ["M9", 70.614, 281.000],
  ["M9", 75.814, 269.000],
  ["M9", 75.814, 271.000],
  ["M9", 75.814, 273.000],
  ["M9", 75.814, 275.000],
  ["M9", 75.814, 277.000],
  ["M9", 75.814, 279.000],
  ["M9", 75.814, 281.000],
  ["M9", 81.014, 269.000],
  ["M9", 81.014, 271.000],
  ["M9", 81.014, 273.000],
  ["M9", 81.014, 275.000],
  ["M9", 81.014, 277.000],
  ["M9", 81.014, 279.000],
  ["M9", 81.014, 281.000],
  ["M9", 70.614, 369.000],
  ["M9", 70.614, 371.000],
  ["M9", 70.614, 373.000],
  ["M9", 70.614, 375.000],
  ["M9", 70.614, 377.000],
  ["M9", 70.614, 379.000],
  ["M9", 70.614, 381.000],
  ["M9", 75.814, 369.000],
  ["M9", 75.814, 371.000],
  ["M9", 75.814, 373.000],
  ["M9", 75.814, 375.000],
  ["M9", 75.814, 377.000],
  ["M9", 75.814, 379.000],
  ["M9", 75.814, 381.000],
  ["M9", 81.014, 369.000],
  ["M9", 81.014, 371.000],
  ["M9", 81.014, 373.000],
  ["M9", 81.014, 375.000],
  ["M9", 81.014, 377.000],
  ["M9", 81.014, 379.000],
  ["M9", 81.014, 381.000],
  ["M9", 70.614, 469.000],
  ["M9", 70.614, 471.000],
  ["M9", 70.614, 473.000],
  ["M9", 70.614, 475.000],
  ["M9", 70.614, 477.000],
  ["M9", 70.614, 479.000],
  ["M9", 70.614, 481.000],
  ["M9", 75.814, 469.000],
  ["M9", 75.814, 471.000],
  ["M9", 75.814, 473.000],
  ["M9", 75.814, 475.000],
  ["M9", 75.814, 477.000],
  ["M9", 75.814, 479.000],
  ["M9", 75.814, 481.000],
  ["M9", 81.014, 469.000],
  ["M9", 81.014, 471.000],
  ["M9", 81.014, 473.000],
  ["M9", 81.014, 475.000],
  ["M9", 81.014, 477.000],
  ["M9", 81.014, 479.000],
  ["M9", 81.014, 481.000],
  ["M9", 70.614, 569.000],
  ["M9", 70.614, 571.000],
  ["M9", 70.614, 573.000],
  ["M9", 70.614, 575.000],
  ["M9", 70.614, 577.000],
  ["M9", 70.614, 579.000],
  ["M9", 70.614, 581.000],
  ["M9", 75.814, 569.000],
  ["M9", 75.814, 571.000],
  ["M9", 75.814, 573.000],
  ["M9", 75.814, 575.000],
  ["M9", 75.814, 577.000],
  ["M9", 75.814, 579.000],
  ["M9", 75.814, 581.000],
  ["M9", 81.014, 569.000],
  ["M9", 81.014, 571.000],
  ["M9", 81.014, 573.000],
  ["M9", 81.014, 575.000],
  ["M9", 81.014, 577.000],
  ["M9", 81.014, 579.000],
  ["M9", 81.014, 581.000],
  ["M9", 122.614, 19.000],
  ["M9", 122.614, 21.000],
  ["M9", 122.614, 23.000],
  ["M9", 122.614, 25.000],
  ["M9", 122.614, 27.000],
  ["M9", 122.614, 29.000],
  ["M9", 122.614, 31.000],
  ["M9", 127.814, 19.000],
  ["M9", 127.814, 21.000],
  ["M9", 127.814, 23.000],
  ["M9", 127.814, 25.000],
  ["M9", 127.814, 27.000],
  ["M9", 127.814, 29.000],
  ["M9", 127.814, 31.000],
  ["M9", 122.614, 119.000],
  ["M9", 122.614, 121.000],
  ["M9", 122.614, 123.000],
  ["M9", 122.614, 125.000],
  ["M9", 122.614, 127.000],
  ["M9", 122.614, 129.000],
  ["M9", 122.614, 131.000],
  ["M9", 127.814, 119.000],
  ["M9", 127.814, 121.000],
  ["M9", 127.814, 123.000],
  ["M9", 127.814, 125.000],
  ["M9", 127.814, 127.000],
  ["M9", 127.814, 129.000],
  ["M9", 127.814, 131.000],
  ["M9", 122.614, 219.000],
  ["M9", 122.614, 221.000],
  ["M9", 122.614, 223.000],
  ["M9", 122.614, 225.000],
  ["M9", 122.614, 227.000],
  ["M9", 122.614, 229.000],
  ["M9", 122.614, 231.000],
  ["M9", 127.814, 219.000],
  ["M9", 127.814, 221.000],
  ["M9", 127.814, 223.000],
  ["M9", 127.814, 225.000],
  ["M9", 127.814, 227.000],
  ["M9", 127.814, 229.000],
  ["M9", 127.814, 231.000],
  ["M9", 122.614, 319.000],
  ["M9", 122.614, 321.000],
  ["M9", 122.614, 323.000],
  ["M9", 122.614, 325.000],
  ["M9", 122.614, 327.000],
  ["M9", 122.614, 329.000],
  ["M9", 122.614, 331.000],
  ["M9", 127.814, 319.000],
  ["M9", 127.814, 321.000],
  ["M9", 127.814, 323.000],
  ["M9", 127.814, 325.000],
  ["M9", 127.814, 327.000],
  ["M9", 127.814, 329.000],
  ["M9", 127.814, 331.000],
  ["M9", 122.614, 419.000],
  ["M9", 122.614, 421.000],
  ["M9", 122.614, 423.000],
  ["M9", 122.614, 425.000],
  ["M9", 122.614, 427.000],
  ["M9", 122.614, 429.000],
  ["M9", 122.614, 431.000],
  ["M9", 127.814, 419.000],
  ["M9", 127.814, 421.000],
  ["M9", 127.814, 423.000],
  ["M9", 127.814, 425.000],
  ["M9", 127.814, 427.000],
  ["M9", 127.814, 429.000],
  ["M9", 127.814, 431.000],
  ["M9", 122.614, 519.000],
  ["M9", 122.614, 521.000],
  ["M9", 122.614, 523.000],
  ["M9", 122.614, 525.000],
  ["M9", 122.614, 527.000],
  ["M9", 122.614, 529.000],
  ["M9", 122.614, 531.000],
  ["M9", 127.814, 519.000],
  ["M9", 127.814, 521.000],
  ["M9", 127.814, 523.000],
  ["M9", 127.814, 525.000],
  ["M9", 127.814, 527.000],
  ["M9", 127.814, 529.000],
  ["M9", 127.814, 531.000],
  ["M9", 122.614, 619.000],
  ["M9", 122.614, 621.000],
  ["M9", 122.614, 623.000],
  ["M9", 122.614, 625.000],
  ["M9", 122.614, 627.000],
  ["M9", 122.614, 629.000],
  ["M9", 122.614, 631.000],
  ["M9", 127.814, 619.000],
  ["M9", 127.814, 621.000],
  ["M9", 127.814, 623.000],
  ["M9", 127.814, 625.000],
  ["M9", 127.814, 627.000],
  ["M9", 127.814, 629.000],
  ["M9", 127.814, 631.000],
  ["M9", 169.414, 69.000],
  ["M9", 169.414, 71.000],
  ["M9", 169.414, 73.000],
  ["M9", 169.414, 75.000],
  ["M9", 169.414, 77.000],
  ["M9", 169.414, 79.000],
  ["M9", 169.414, 81.000],
  ["M9", 174.614, 69.000],
  ["M9", 174.614, 71.000],
  ["M9", 174.614, 73.000],
  ["M9", 174.614, 75.000],
  ["M9", 174.614, 77.000],
  ["M9", 174.614, 79.000],
  ["M9", 174.614, 81.000],
  ["M9", 179.814, 69.000],
  ["M9", 179.814, 71.000],
  ["M9", 179.814, 73.000],
  ["M9", 179.814, 75.000],
  ["M9", 179.814, 77.000],
  ["M9", 179.814, 79.000],
  ["M9", 179.814, 81.000],
  ["M9", 169.414, 169.000],
  ["M9", 169.414, 171.000],
  ["M9", 169.414, 173.000],
  ["M9", 169.414, 175.000],
  ["M9", 169.414, 177.000],
  ["M9", 169.414, 179.000],
  ["M9", 169.414, 181.000],
  ["M9", 174.614, 169.000],
  ["M9", 174.614, 171.000],
  ["M9", 174.614, 173.000],
  ["M9", 174.614, 175.000],
  ["M9", 174.614, 177.000],
  ["M9", 174.614, 179.000],
  ["M9", 174.614, 181.000],
  ["M9", 179.814, 169.000],
  ["M9", 179.814, 171.000],
  ["M9", 179.814, 173.000],
  ["M9", 179.814, 175.000],
  ["M9", 179.814, 177.000],
  ["M9", 179.814, 179.000],
  ["M9", 179.814, 181.000],
  ["M9", 169.414, 269.000],
  ["M9", 169.414, 271.000],
  ["M9", 169.414, 273.000],
  ["M9", 169.414, 275.000],
  ["M9", 169.414, 277.000],
  ["M9", 169.414, 279.000],
  ["M9", 169.414, 281.000],
  ["M9", 174.614, 269.000],
  ["M9", 174.614, 271.000],
  ["M9", 174.614, 273.000],
  ["M9", 174.614, 275.000],
  ["M9", 174.614, 277.000],
  ["M9", 174.614, 279.000],
  ["M9", 174.614, 281.000],
  ["M9", 179.814, 269.000],
  ["M9", 179.814, 271.000],
  ["M9", 179.814, 273.000],
  ["M9", 179.814, 275.000],
  ["M9", 179.814, 277.000],
  ["M9", 179.814, 279.000],
  ["M9", 179.814, 281.000],
  ["M9", 169.414, 369.000],
  ["M9", 169.414, 371.000],
  ["M9", 169.414, 373.000],
  ["M9", 169.414, 375.000],
  ["M9", 169.414, 377.000],
  ["M9", 169.414, 379.000],
  ["M9", 169.414, 381.000],
  ["M9", 174.614, 369.000],
  ["M9", 174.614, 371.000],
  ["M9", 174.614, 373.000],
  ["M9", 174.614, 375.000],
  ["M9", 174.614, 377.000],
  ["M9", 174.614, 379.000],
  ["M9", 174.614, 381.000],
  ["M9", 179.814, 369.000],
  ["M9", 179.814, 371.000],
  ["M9", 179.814, 373.000],
  ["M9", 179.814, 375.000],
  ["M9", 179.814, 377.000],
  ["M9", 179.814, 379.000],
  ["M9", 179.814, 381.000],
  ["M9", 169.414, 469.000],
  ["M9", 169.414, 471.000],
  ["M9", 169.414, 473.000],
  ["M9", 169.414, 475.000],
  ["M9", 169.414, 477.000],
  ["M9", 169.414, 479.000],
  ["M9", 169.414, 481.000],
  ["M9", 174.614, 469.000],
  ["M9", 174.614, 471.000],
  ["M9", 174.614, 473.000],
  ["M9", 174.614, 475.000],
  ["M9", 174.614, 477.000],
  ["M9", 174.614, 479.000],
  ["M9", 174.614, 481.000],
  ["M9", 179.814, 469.000],
  ["M9", 179.814, 471.000],
  ["M9", 179.814, 473.000],
  ["M9", 179.814, 475.000],
  ["M9", 179.814, 477.000],
  ["M9", 179.814, 479.000],
  ["M9", 179.814, 481.000],
  ["M9", 169.414, 569.000],
  ["M9", 169.414, 571.000],
  ["M9", 169.414, 573.000],
  ["M9", 169.414, 575.000],
  ["M9", 169.414, 577.000],
  ["M9", 169.414, 579.000],
  ["M9", 169.414, 581.000],
  ["M9", 174.614, 569.000],
  ["M9", 174.614, 571.000],
  ["M9", 174.614, 573.000],
  ["M9", 174.614, 575.000],
  ["M9", 174.614, 577.000],
  ["M9", 174.614, 579.000],
  ["M9", 174.614, 581.000],
  ["M9", 179.814, 569.000],
  ["M9", 179.814, 571.000],
  ["M9", 179.814, 573.000],
  ["M9", 179.814, 575.000],
  ["M9", 179.814, 577.000],
  ["M9", 179.814, 579.000],
  ["M9", 179.814, 581.000],
  ["M9", 221.414, 19.000],
  ["M9", 221.414, 21.000],
  ["M9", 221.414, 23.000],
  ["M9", 221.414, 25.000],
  ["M9", 221.414, 27.000],
  ["M9", 221.414, 29.000],
  ["M9", 221.414, 31.000],
  ["M9", 226.614, 19.000],
  ["M9", 226.614, 21.000],
  ["M9", 226.614, 23.000],
  ["M9", 226.614, 25.000],
  ["M9", 226.614, 27.000],
  ["M9", 226.614, 29.000],
  ["M9", 226.614, 31.000],
  ["M9", 231.814, 19.000],
  ["M9", 231.814, 21.000],
  ["M9", 231.814, 23.000],
  ["M9", 231.814, 25.000],
  ["M9", 231.814, 27.000],
  ["M9", 231.814, 29.000],
  ["M9", 231.814, 31.000],
  ["M9", 221.414, 119.000],
  ["M9", 221.414, 121.000],
  ["M9", 221.414, 123.000],
  ["M9", 221.414, 125.000],
  ["M9", 221.414, 127.000],
  ["M9", 221.414, 129.000],
  ["M9", 221.414, 131.000],
  ["M9", 226.614, 119.000],
  ["M9", 226.614, 121.000],
  ["M9", 226.614, 123.000],
  ["M9", 226.614, 125.000],
  ["M9", 226.614, 127.000],
  ["M9", 226.614, 129.000],
  ["M9", 226.614, 131.000],
  ["M9", 231.814, 119.000],
  ["M9", 231.814, 121.000],
  ["M9", 231.814, 123.000],
  ["M9", 231.814, 125.000],
  ["M9", 231.814, 127.000],
  ["M9", 231.814, 129.000],
  ["M9", 231.814, 131.000],
  ["M9", 221.414, 219.000],
  ["M9", 221.414, 221.000],
  ["M9", 221.414, 223.000],
  ["M9", 221.414, 225.000],
  ["M9", 221.414, 227.000],
  ["M9", 221.414, 229.000],
  ["M9", 221.414, 231.000],
  ["M9", 226.614, 219.000],
  ["M9", 226.614, 221.000],
  ["M9", 226.614, 223.000],
  ["M9", 226.614, 225.000],
  ["M9", 226.614, 227.000],
  ["M9", 226.614, 229.000],
  ["M9", 226.614, 231.000],
  ["M9", 231.814, 219.000],
  ["M9", 231.814, 221.000],
  ["M9", 231.814, 223.000],
  ["M9", 231.814, 225.000],
  ["M9", 231.814, 227.000],
  ["M9", 231.814, 229.000],
  ["M9", 231.814, 231.000],
  ["M9", 221.414, 319.000],
  ["M9", 221.414, 321.000],
  ["M9", 221.414, 323.000],
  ["M9", 221.414, 325.000],
  ["M9", 221.414, 327.000],
  ["M9", 221.414, 329.000],
  ["M9", 221.414, 331.000],
  ["M9", 226.614, 319.000],
  ["M9", 226.614, 321.000],
  ["M9", 226.614, 323.000],
  ["M9", 226.614, 325.000],
  ["M9", 226.614, 327.000],
  ["M9", 226.614, 329.000],
  ["M9", 226.614, 331.000],
  ["M9", 231.814, 319.000],
  ["M9", 231.814, 321.000],
  ["M9", 231.814, 323.000],
  ["M9", 231.814, 325.000],
  ["M9", 231.814, 327.000],
  ["M9", 231.814, 329.000],
  ["M9", 231.814, 331.000],
  ["M9", 221.414, 419.000],
  ["M9", 221.414, 421.000],
  ["M9", 221.414, 423.000],
  ["M9", 221.414, 425.000],
  ["M9", 221.414, 427.000],
  ["M9", 221.414, 429.000],
  ["M9", 221.414, 431.000],
  ["M9", 226.614, 419.000],
  ["M9", 226.614, 421.000],
  ["M9", 226.614, 423.000],
  ["M9", 226.614, 425.000],
  ["M9", 226.614, 427.000],
  ["M9", 226.614, 429.000],
  ["M9", 226.614, 431.000],
  ["M9", 231.814, 419.000],
  ["M9", 231.814, 421.000],
  ["M9", 231.814, 423.000],
  ["M9", 231.814, 425.000],
  ["M9", 231.814, 427.000],
  ["M9", 231.814, 429.000],
  ["M9", 231.814, 431.000],
  ["M9", 221.414, 519.000],
  ["M9", 221.414, 521.000],
  ["M9", 221.414, 523.000],
  ["M9", 221.414, 525.000],
  ["M9", 221.414, 527.000],
  ["M9", 221.414, 529.000],
  ["M9", 221.414, 531.000],
  ["M9", 226.614, 519.000],
  ["M9", 226.614, 521.000],
  ["M9", 226.614, 523.000],
  ["M9", 226.614, 525.000],
  ["M9", 226.614, 527.000],
  ["M9", 226.614, 529.000],
  ["M9", 226.614, 531.000],
  ["M9", 231.814, 519.000],
  ["M9", 231.814, 521.000],
  ["M9", 231.814, 523.000],
  ["M9", 231.814, 525.000],
  ["M9", 231.814, 527.000],
  ["M9", 231.814, 529.000],
  ["M9", 231.814, 531.000],
  ["M9", 221.414, 619.000],
  ["M9", 221.414, 621.000],
  ["M9", 221.414, 623.000],
  ["M9", 221.414, 625.000],
  ["M9", 221.414, 627.000],
  ["M9", 221.414, 629.000],
  ["M9", 221.414, 631.000],
  ["M9", 226.614, 619.000],
  ["M9", 226.614, 621.000],
  ["M9", 226.614, 623.000],
  ["M9", 226.614, 625.000],
  ["M9", 226.614, 627.000],
  ["M9", 226.614, 629.000],
  ["M9", 226.614, 631.000],
  ["M9", 231.814, 619.000],
  ["M9", 231.814, 621.000],
  ["M9", 231.814, 623.000],
  ["M9", 231.814, 625.000],
  ["M9", 231.814, 627.000],
  ["M9", 231.814, 629.000],
  ["M9", 231.814, 631.000]
]
sources.VSS = [
  ["M9", 21.214, 69.000],
  ["M9", 21.214, 71.000],
  ["M9", 21.214, 73.000],
  ["M9", 21.214, 75.000],
  ["M9", 21.214, 77.000],
  ["M9", 21.214, 79.000],
  ["M9", 21.214, 81.000],
  ["M9", 26.414, 69.000],
  ["M9", 26.414, 71.000],
  ["M9", 26.414, 73.000],
  ["M9", 26.414, 75.000],
  ["M9", 26.414, 77.000],
  ["M9", 26.414, 79.000],
  ["M9", 26.414, 81.000],
  ["M9", 31.614, 69.000],
  ["M9", 31.614, 71.000],
  ["M9", 31.614, 73.000],
  ["M9", 31.614, 75.000],
  ["M9", 31.614, 77.000],
  ["M9", 31.614, 79.000],
  ["M9", 31.614, 81.000],
  ["M9", 21.214, 169.000],
  ["M9", 21.214, 171.000],
  ["M9", 21.214, 173.000],
  ["M9", 21.214, 175.000],
  ["M9", 21.214, 177.000],
  ["M9", 21.214, 179.000],
  ["M9", 21.214, 181.000],
  ["M9", 26.414, 169.000],
  ["M9", 26.414, 171.000],
  ["M9", 26.414, 173.000],
  ["M9", 26.414, 175.000],
  ["M9", 26.414, 177.000],
  ["M9", 26.414, 179.000],
  ["M9", 26.414, 181.000],
  ["M9", 31.614, 169.000],
  ["M9", 31.614, 171.000],
  ["M9", 31.614, 173.000],
  ["M9", 31.614, 175.000],
  ["M9", 31.614, 177.000],
  ["M9", 31.614, 179.000],
  ["M9", 31.614, 181.000],
  ["M9", 21.214, 269.000],
  ["M9", 21.214, 271.000],
  ["M9", 21.214, 273.000],
  ["M9", 21.214, 275.000],
  ["M9", 21.214, 277.000],
  ["M9", 21.214, 279.000],
  ["M9", 21.214, 281.000],
  ["M9", 26.414, 269.000],
  ["M9", 26.414, 271.000],
  ["M9", 26.414, 273.000],
  ["M9", 26.414, 275.000],
  ["M9", 26.414, 277.000],
  ["M9", 26.414, 279.000],
  ["M9", 26.414, 281.000],
  ["M9", 31.614, 269.000],
  ["M9", 31.614, 271.000],
  ["M9", 31.614, 273.000],
  ["M9", 31.614, 275.000],
  ["M9", 31.614, 277.000],
  ["M9", 31.614, 279.000],
  ["M9", 31.614, 281.000],
  ["M9", 21.214, 369.000],
  ["M9", 21.214, 371.000],
  ["M9", 21.214, 373.000],
  ["M9", 21.214, 375.000],
  ["M9", 21.214, 377.000],
  ["M9", 21.214, 379.000],
  ["M9", 21.214, 381.000],
  ["M9", 26.414, 369.000],
  ["M9", 26.414, 371.000],
  ["M9", 26.414, 373.000],
  ["M9", 26.414, 375.000],
  ["M9", 26.414, 377.000],
  ["M9", 26.414, 379.000],
  ["M9", 26.414, 381.000],
  ["M9", 31.614, 369.000],
  ["M9", 31.614, 371.000],
  ["M9", 31.614, 373.000],
  ["M9", 31.614, 375.000],
  ["M9", 31.614, 377.000],
  ["M9", 31.614, 379.000],
  ["M9", 31.614, 381.000],
  ["M9", 21.214, 469.000],
  ["M9", 21.214, 471.000],
  ["M9", 21.214, 473.000],
  ["M9", 21.214, 475.000],
  ["M9", 21.214, 477.000],
  ["M9", 21.214, 479.000],
  ["M9", 21.214, 481.000],
  ["M9", 26.414, 469.000],
  ["M9", 26.414, 471.000],
  ["M9", 26.414, 473.000],
  ["M9", 26.414, 475.000],
  ["M9", 26.414, 477.000],
  ["M9", 26.414, 479.000],
  ["M9", 26.414, 481.000],
  ["M9", 31.614, 469.000],
  ["M9", 31.614, 471.000],
  ["M9", 31.614, 473.000],
  ["M9", 31.614, 475.000],
  ["M9", 31.614, 477.000],
  ["M9", 31.614, 479.000],
  ["M9", 31.614, 481.000],
  ["M9", 21.214, 569.000],
  ["M9", 21.214, 571.000],
  ["M9", 21.214, 573.000],
  ["M9", 21.214, 575.000],
  ["M9", 21.214, 577.000],
  ["M9", 21.214, 579.000],
  ["M9", 21.214, 581.000],
  ["M9", 26.414, 569.000],
  ["M9", 26.414, 571.000],
  ["M9", 26.414, 573.000],
  ["M9", 26.414, 575.000],
  ["M9", 26.414, 577.000],
  ["M9", 26.414, 579.000],
  ["M9", 26.414, 581.000],
  ["M9", 31.614, 569.000],
  ["M9", 31.614, 571.000],
  ["M9", 31.614, 573.000],
  ["M9", 31.614, 575.000],
  ["M9", 31.614, 577.000],
  ["M9", 31.614, 579.000],
  ["M9", 31.614, 581.000],
  ["M9", 68.014, 19.000],
  ["M9", 68.014, 21.000],
  ["M9", 68.014, 23.000],
  ["M9", 68.014, 25.000],
  ["M9", 68.014, 27.000],
  ["M9", 68.014, 29.000],
  ["M9", 68.014, 31.000],
  ["M9", 73.214, 19.000],
  ["M9", 73.214, 21.000],
  ["M9", 73.214, 23.000],
  ["M9", 73.214, 25.000],
  ["M9", 73.214, 27.000],
  ["M9", 73.214, 29.000],
  ["M9", 73.214, 31.000],
  ["M9", 78.414, 19.000],
  ["M9", 78.414, 21.000],
  ["M9", 78.414, 23.000],
  ["M9", 78.414, 25.000],
  ["M9", 78.414, 27.000],
  ["M9", 78.414, 29.000],
  ["M9", 78.414, 31.000],
  ["M9", 68.014, 119.000],
  ["M9", 68.014, 121.000],
  ["M9", 68.014, 123.000],
  ["M9", 68.014, 125.000],
  ["M9", 68.014, 127.000],
  ["M9", 68.014, 129.000],
  ["M9", 68.014, 131.000],
  ["M9", 73.214, 119.000],
  ["M9", 73.214, 121.000],
  ["M9", 73.214, 123.000],
  ["M9", 73.214, 125.000],
  ["M9", 73.214, 127.000],
  ["M9", 73.214, 129.000],
  ["M9", 73.214, 131.000],
  ["M9", 78.414, 119.000],
  ["M9", 78.414, 121.000],
  ["M9", 78.414, 123.000],
  ["M9", 78.414, 125.000],
  ["M9", 78.414, 127.000],
  ["M9", 78.414, 129.000],
  ["M9", 78.414, 131.000],
  ["M9", 68.014, 219.000],
  ["M9", 68.014, 221.000],
  ["M9", 68.014, 223.000],
  ["M9", 68.014, 225.000],
  ["M9", 68.014, 227.000],
  ["M9", 68.014, 229.000],
  ["M9", 68.014, 231.000],
  ["M9", 73.214, 219.000],
  ["M9", 73.214, 221.000],
  ["M9", 73.214, 223.000],
  ["M9", 73.214, 225.000],
  ["M9", 73.214, 227.000],
  ["M9", 73.214, 229.000],
  ["M9", 73.214, 231.000],
  ["M9", 78.414, 219.000],
  ["M9", 78.414, 221.000],
  ["M9", 78.414, 223.000],
  ["M9", 78.414, 225.000],
  ["M9", 78.414, 227.000],
  ["M9", 78.414, 229.000],
  ["M9", 78.414, 231.000],
  ["M9", 68.014, 319.000],
  ["M9", 68.014, 321.000],
  ["M9", 68.014, 323.000],
  ["M9", 68.014, 325.000],
  ["M9", 68.014, 327.000],
  ["M9", 68.014, 329.000],
  ["M9", 68.014, 331.000],
  ["M9", 73.214, 319.000],
  ["M9", 73.214, 321.000],
  ["M9", 73.214, 323.000],
  ["M9", 73.214, 325.000],
  ["M9", 73.214, 327.000],
  ["M9", 73.214, 329.000],
  ["M9", 73.214, 331.000],
  ["M9", 78.414, 319.000],
  ["M9", 78.414, 321.000],
  ["M9", 78.414, 323.000],
  ["M9", 78.414, 325.000],
  ["M9", 78.414, 327.000],
  ["M9", 78.414, 329.000],
  ["M9", 78.414, 331.000],
  ["M9", 68.014, 419.000],
  ["M9", 68.014, 421.000],
  ["M9", 68.014, 423.000],
  ["M9", 68.014, 425.000],
  ["M9", 68.014, 427.000],
  ["M9", 68.014, 429.000],
  ["M9", 68.014, 431.000],
  ["M9", 73.214, 419.000],
  ["M9", 73.214, 421.000],
  ["M9", 73.214, 423.000],
  ["M9", 73.214, 425.000],
  ["M9", 73.214, 427.000],
  ["M9", 73.214, 429.000],
  ["M9", 73.214, 431.000],
  ["M9", 78.414, 419.000],
  ["M9", 78.414, 421.000],
  ["M9", 78.414, 423.000],
  ["M9", 78.414, 425.000],
  ["M9", 78.414, 427.000],
  ["M9", 78.414, 429.000],
  ["M9", 78.414, 431.000],
  ["M9", 68.014, 519.000],
  ["M9", 68.014, 521.000],
  ["M9", 68.014, 523.000],
  ["M9", 68.014, 525.000],
  ["M9", 68.014, 527.000],
  ["M9", 68.014, 529.000],
  ["M9", 68.014, 531.000],
  ["M9", 73.214, 519.000],
  ["M9", 73.214, 521.000],
  ["M9", 73.214, 523.000],
  ["M9", 73.214, 525.000],
  ["M9", 73.214, 527.000],
  ["M9", 73.214, 529.000],
  ["M9", 73.214, 531.000],
  ["M9", 78.414, 519.000],
  ["M9", 78.414, 521.000],
  ["M9", 78.414, 523.000],
  ["M9", 78.414, 525.000],
  ["M9", 78.414, 527.000],
  ["M9", 78.414, 529.000],
  ["M9", 78.414, 531.000],
  ["M9", 68.014, 619.000],
  ["M9", 68.014, 621.000],
  ["M9", 68.014, 623.000],
  ["M9", 68.014, 625.000],
  ["M9", 68.014, 627.000],
  ["M9", 68.014, 629.000],
  ["M9", 68.014, 631.000],
  ["M9", 73.214, 619.000],
  ["M9", 73.214, 621.000],
  ["M9", 73.214, 623.000],
  ["M9", 73.214, 625.000],
  ["M9", 73.214, 627.000],
  ["M9", 73.214, 629.000],
  ["M9", 73.214, 631.000],
  ["M9", 78.414, 619.000],
  ["M9", 78.414, 621.000],
  ["M9", 78.414, 623.000],
  ["M9", 78.414, 625.000],
  ["M9", 78.414, 627.000],
  ["M9", 78.414, 629.000],
  ["M9", 78.414, 631.000],
  ["M9", 120.014, 69.000],
  ["M9", 120.014, 71.000],
  ["M9", 120.014, 73.000],
  ["M9", 120.014, 75.000],
  ["M9", 120.014, 77.000],
  ["M9", 120.014, 79.000],
  ["M9", 120.014, 81.000],
  ["M9", 125.214, 69.000],
  ["M9", 125.214, 71.000],
  ["M9", 125.214, 73.000],
  ["M9", 125.214, 75.000],
  ["M9", 125.214, 77.000],
  ["M9", 125.214, 79.000],
  ["M9", 125.214, 81.000],
  ["M9", 130.414, 69.000],
  ["M9", 130.414, 71.000],
  ["M9", 130.414, 73.000],
  ["M9", 130.414, 75.000],
  ["M9", 130.414, 77.000],
  ["M9", 130.414, 79.000],
  ["M9", 130.414, 81.000],
  ["M9", 120.014, 169.000],
  ["M9", 120.014, 171.000],
  ["M9", 120.014, 173.000],
  ["M9", 120.014, 175.000],
  ["M9", 120.014, 177.000],
  ["M9", 120.014, 179.000],
  ["M9", 120.014, 181.000],
  ["M9", 125.214, 169.000],
  ["M9", 125.214, 171.000],
  ["M9", 125.214, 173.000],
  ["M9", 125.214, 175.000],
  ["M9", 125.214, 177.000],
  ["M9", 125.214, 179.000],
  ["M9", 125.214, 181.000],
  ["M9", 130.414, 169.000],
  ["M9", 130.414, 171.000],
  ["M9", 130.414, 173.000],
  ["M9", 130.414, 175.000],
  ["M9", 130.414, 177.000],
  ["M9", 130.414, 179.000],
  ["M9", 130.414, 181.000],
  ["M9", 120.014, 269.000],
  ["M9", 120.014, 271.000],
  ["M9", 120.014, 273.000],
  ["M9", 120.014, 275.000],
  ["M9", 120.014, 277.000],
  ["M9", 120.014, 279.000],
  ["M9", 120.014, 281.000],
  ["M9", 125.214, 269.000],
  ["M9", 125.214, 271.000],
  ["M9", 125.214, 273.000],
  ["M9", 125.214, 275.000],
  ["M9", 125.214, 277.000],
  ["M9", 125.214, 279.000],
  ["M9", 125.214, 281.000],
  ["M9", 130.414, 269.000],
  ["M9", 130.414, 271.000],
  ["M9", 130.414, 273.000],
  ["M9", 130.414, 275.000],
  ["M9", 130.414, 277.000],
  ["M9", 130.414, 279.000],
  ["M9", 130.414, 281.000],
  ["M9", 120.014, 369.000],
  ["M9", 120.014, 371.000],
  ["M9", 120.014, 373.000],
  ["M9", 120.014, 375.000],
  ["M9", 120.014, 377.000],
  ["M9", 120.014, 379.000],
  ["M9", 120.014, 381.000],
  ["M9", 125.214, 369.000],
  ["M9", 125.214, 371.000],
  ["M9", 125.214, 373.000],
  ["M9", 125.214, 375.000],
  ["M9", 125.214, 377.000],
  ["M9", 125.214, 379.000],
  ["M9", 125.214, 381.000],
  ["M9", 130.414, 369.000],
  ["M9", 130.414, 371.000],
  ["M9", 130.414, 373.000],
  ["M9", 130.414, 375.000],
  ["M9", 130.414, 377.000],
  ["M9", 130.414, 379.000],
  ["M9", 130.414, 381.000],
  ["M9", 120.014, 469.000],
  ["M9", 120.014, 471.000],
  ["M9", 120.014, 473.000],
  ["M9", 120.014, 475.000],
  ["M9", 120.014, 477.000],
  ["M9", 120.014, 479.000],
  ["M9", 120.014, 481.000],
  ["M9", 125.214, 469.000],
  ["M9", 125.214, 471.000],
  ["M9", 125.214, 473.000],
  ["M9", 125.214, 475.000],
  ["M9", 125.214, 477.000],
  ["M9", 125.214, 479.000],
  ["M9", 125.214, 481.000],
  ["M9", 130.414, 469.000],
  ["M9", 130.414, 471.000],
  ["M9", 130.414, 473.000],
  ["M9", 130.414, 475.000],
  ["M9", 130.414, 477.000],
  ["M9", 130.414, 479.000],
  ["M9", 130.414, 481.000],
  ["M9", 120.014, 569.000],
  ["M9", 120.014, 571.000],
  ["M9", 120.014, 573.000],
  ["M9", 120.014, 575.000],
  ["M9", 120.014, 577.000],
  ["M9", 120.014, 579.000],
  ["M9", 120.014, 581.000],
  ["M9", 125.214, 569.000],
  ["M9", 125.214, 571.000],
  ["M9", 125.214, 573.000],
  ["M9", 125.214, 575.000],
  ["M9", 125.214, 577.000],
  ["M9", 125.214, 579.000],
  ["M9", 125.214, 581.000],
  ["M9", 130.414, 569.000],
  ["M9", 130.414, 571.000],
  ["M9", 130.414, 573.000],
  ["M9", 130.414, 575.000],
  ["M9", 130.414, 577.000],
  ["M9", 130.414, 579.000],
  ["M9", 130.414, 581.000],
  ["M9", 172.014, 19.000],
  ["M9", 172.014, 21.000],
  ["M9", 172.014, 23.000],
  ["M9", 172.014, 25.000],
  ["M9", 172.014, 27.000],
  ["M9", 172.014, 29.000],
  ["M9", 172.014, 31.000],
  ["M9", 177.214, 19.000],
  ["M9", 177.214, 21.000],
  ["M9", 177.214, 23.000],
  ["M9", 177.214, 25.000],
  ["M9", 177.214, 27.000],
  ["M9", 177.214, 29.000],
  ["M9", 177.214, 31.000],
  ["M9", 172.014, 119.000],
  ["M9", 172.014, 121.000],
  ["M9", 172.014, 123.000],
  ["M9", 172.014, 125.000],
  ["M9", 172.014, 127.000],
  ["M9", 172.014, 129.000],
  ["M9", 172.014, 131.000],
  ["M9", 177.214, 119.000],
  ["M9", 177.214, 121.000],
  ["M9", 177.214, 123.000],
  ["M9", 177.214, 125.000],
  ["M9", 177.214, 127.000],
  ["M9", 177.214, 129.000],
  ["M9", 177.214, 131.000],
  ["M9", 172.014, 219.000],
  ["M9", 172.014, 221.000],
  ["M9", 172.014, 223.000],
  ["M9", 172.014, 225.000],
  ["M9", 172.014, 227.000],
  ["M9", 172.014, 229.000],
  ["M9", 172.014, 231.000],
  ["M9", 177.214, 219.000],
  ["M9", 177.214, 221.000],
  ["M9", 177.214, 223.000],
  ["M9", 177.214, 225.000],
  ["M9", 177.214, 227.000],
  ["M9", 177.214, 229.000],
  ["M9", 177.214, 231.000],
  ["M9", 172.014, 319.000],
  ["M9", 172.014, 321.000],
  ["M9", 172.014, 323.000],
  ["M9", 172.014, 325.000],
  ["M9", 172.014, 327.000],
  ["M9", 172.014, 329.000],
  ["M9", 172.014, 331.000],
  ["M9", 177.214, 319.000],
  ["M9", 177.214, 321.000],
  ["M9", 177.214, 323.000],
  ["M9", 177.214, 325.000],
  ["M9", 177.214, 327.000],
  ["M9", 177.214, 329.000],
  ["M9", 177.214, 331.000],
  ["M9", 172.014, 419.000],
  ["M9", 172.014, 421.000],
  ["M9", 172.014, 423.000],
  ["M9", 172.014, 425.000],
  ["M9", 172.014, 427.000],
  ["M9", 172.014, 429.000],
  ["M9", 172.014, 431.000],
  ["M9", 177.214, 419.000],
  ["M9", 177.214, 421.000],
  ["M9", 177.214, 423.000],
  ["M9", 177.214, 425.000],
  ["M9", 177.214, 427.000],
  ["M9", 177.214, 429.000],
  ["M9", 177.214, 431.000],
  ["M9", 172.014, 519.000],
  ["M9", 172.014, 521.000],
  ["M9", 172.014, 523.000],
  ["M9", 172.014, 525.000],
  ["M9", 172.014, 527.000],
  ["M9", 172.014, 529.000],
  ["M9", 172.014, 531.000],
  ["M9", 177.214, 519.000],
  ["M9", 177.214, 521.000],
  ["M9", 177.214, 523.000],
  ["M9", 177.214, 525.000],
  ["M9", 177.214, 527.000],
  ["M9", 177.214, 529.000],
  ["M9", 177.214, 531.000],
  ["M9", 172.014, 619.000],
  ["M9", 172.014, 621.000],
  ["M9", 172.014, 623.000],
  ["M9", 172.014, 625.000],
  ["M9", 172.014, 627.000],
  ["M9", 172.014, 629.000],
  ["M9", 172.014, 631.000],
  ["M9", 177.214, 619.000],
  ["M9", 177.214, 621.000],
  ["M9", 177.214, 623.000],
  ["M9", 177.214, 625.000],
  ["M9", 177.214, 627.000],
  ["M9", 177.214, 629.000],
  ["M9", 177.214, 631.000],
  ["M9", 218.814, 69.000],
  ["M9", 218.814, 71.000],
  ["M9", 218.814, 73.000],
  ["M9", 218.814, 75.000],
  ["M9", 218.814, 77.000],
  ["M9", 218.814, 79.000],
  ["M9", 218.814, 81.000],
  ["M9", 224.014, 69.000],
  ["M9", 224.014, 71.000],
  ["M9", 224.014, 73.000],
  ["M9", 224.014, 75.000],
  ["M9", 224.014, 77.000],
  ["M9", 224.014, 79.000],
  ["M9", 224.014, 81.000],
  ["M9", 229.214, 69.000],
  ["M9", 229.214, 71.000],
  ["M9", 229.214, 73.000],
  ["M9", 229.214, 75.000],
  ["M9", 229.214, 77.000],
  ["M9", 229.214, 79.000],
  ["M9", 229.214, 81.000],
  ["M9", 218.814, 169.000],
  ["M9", 218.814, 171.000],
  ["M9", 218.814, 173.000],
  ["M9", 218.814, 175.000],
  ["M9", 218.814, 177.000],
  ["M9", 218.814, 179.000],
  ["M9", 218.814, 181.000],
  ["M9", 224.014, 169.000],
  ["M9", 224.014, 171.000],
  ["M9", 224.014, 173.000],
  ["M9", 224.014, 175.000],
  ["M9", 224.014, 177.000],
  ["M9", 224.014, 179.000],
  ["M9", 224.014, 181.000],
  ["M9", 229.214, 169.000],
  ["M9", 229.214, 171.000],
  ["M9", 229.214, 173.000],
  ["M9", 229.214, 175.000],
  ["M9", 229.214, 177.000],
  ["M9", 229.214, 179.000],
  ["M9", 229.214, 181.000],
  ["M9", 218.814, 269.000],
  ["M9", 218.814, 271.000],
  ["M9", 218.814, 273.000],
  ["M9", 218.814, 275.000],
  ["M9", 218.814, 277.000],
  ["M9", 218.814, 279.000],
  ["M9", 218.814, 281.000],
  ["M9", 224.014, 269.000],
  ["M9", 224.014, 271.000],
  ["M9", 224.014, 273.000],
  ["M9", 224.014, 275.000],
  ["M9", 224.014, 277.000],
  ["M9", 224.014, 279.000],
  ["M9", 224.014, 281.000],
  ["M9", 229.214, 269.000],
  ["M9", 229.214, 271.000],
  ["M9", 229.214, 273.000],
  ["M9", 229.214, 275.000],
  ["M9", 229.214, 277.000],
  ["M9", 229.214, 279.000],
  ["M9", 229.214, 281.000],
  ["M9", 218.814, 369.000],
  ["M9", 218.814, 371.000],
  ["M9", 218.814, 373.000],
  ["M9", 218.814, 375.000],
  ["M9", 218.814, 377.000],
  ["M9", 218.814, 379.000],
  ["M9", 218.814, 381.000],
  ["M9", 224.014, 369.000],
  ["M9", 224.014, 371.000],
  ["M9", 224.014, 373.000],
  ["M9", 224.014, 375.000],
  ["M9", 224.014, 377.000],
  ["M9", 224.014, 379.000],
  ["M9", 224.014, 381.000],
  ["M9", 229.214, 369.000],
  ["M9", 229.214, 371.000],
  ["M9", 229.214, 373.000],
  ["M9", 229.214, 375.000],
  ["M9", 229.214, 377.000],
  ["M9", 229.214, 379.000],
  ["M9", 229.214, 381.000],
  ["M9", 218.814, 469.000],
  ["M9", 218.814, 471.000],
  ["M9", 218.814, 473.000],
  ["M9", 218.814, 475.000],
  ["M9", 218.814, 477.000],
  ["M9", 218.814, 479.000],
  ["M9", 218.814, 481.000],
  ["M9", 224.014, 469.000],
  ["M9", 224.014, 471.000],
  ["M9", 224.014, 473.000],
  ["M9", 224.014, 475.000],
  ["M9", 224.014, 477.000],
  ["M9", 224.014, 479.000],
  ["M9", 224.014, 481.000],
  ["M9", 229.214, 469.000],
  ["M9", 229.214, 471.000],
  ["M9", 229.214, 473.000],
  ["M9", 229.214, 475.000],
  ["M9", 229.214, 477.000],
  ["M9", 229.214, 479.000],
  ["M9", 229.214, 481.000],
  ["M9", 218.814, 569.000],
  ["M9", 218.814, 571.000],
  ["M9", 218.814, 573.000],
  ["M9", 218.814, 575.000],
  ["M9", 218.814, 577.000],
  ["M9", 218.814, 579.000],
  ["M9", 218.814, 581.000],
  ["M9", 224.014, 569.000],
  ["M9", 224.014, 571.000],
  ["M9", 224.014, 573.000],
  ["M9", 224.014, 575.000],
  ["M9", 224.014, 577.000],
  ["M9", 224.014, 579.000],
  ["M9", 224.014, 581.000],
  ["M9", 229.214, 569.000],
  ["M9", 229.214, 571.000],
  ["M9", 229.214, 573.000],
  ["M9", 229.214, 575.000],
  ["M9", 229.214, 577.000],
  ["M9", 229.214, 579.000],
  ["M9", 229.214, 581.000]
]
