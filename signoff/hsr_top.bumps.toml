# Bump feed points of hsr_top, written by flow/scripts/top_ir_early.tcl
# (make -f flow/top.mk top-ir-early); do not edit by hand.
[power]
sources.VDD = [
  ["M9", 18.614, 8.200],
  ["M9", 18.614, 10.200],
  ["M9", 18.614, 12.200],
  ["M9", 18.614, 14.200],
  ["M9", 18.614, 16.200],
  ["M9", 18.614, 18.200],
  ["M9", 18.614, 20.200],
  ["M9", 23.814, 8.200],
  ["M9", 23.814, 10.200],
  ["M9", 23.814, 12.200],
  ["M9", 23.814, 14.200],
  ["M9", 23.814, 16.200],
  ["M9", 23.814, 18.200],
  ["M9", 23.814, 20.200],
  ["M9", 29.014, 8.200],
  ["M9", 29.014, 10.200],
  ["M9", 29.014, 12.200],
  ["M9", 29.014, 14.200],
  ["M9", 29.014, 16.200],
  ["M9", 29.014, 18.200],
  ["M9", 29.014, 20.200],
  ["M9", 18.614, 108.200],
  ["M9", 18.614, 110.200],
  ["M9", 18.614, 112.200],
  ["M9", 18.614, 114.200],
  ["M9", 18.614, 116.200],
  ["M9", 18.614, 118.200],
  ["M9", 18.614, 120.200],
  ["M9", 23.814, 108.200],
  ["M9", 23.814, 110.200],
  ["M9", 23.814, 112.200],
  ["M9", 23.814, 114.200],
  ["M9", 23.814, 116.200],
  ["M9", 23.814, 118.200],
  ["M9", 23.814, 120.200],
  ["M9", 29.014, 108.200],
  ["M9", 29.014, 110.200],
  ["M9", 29.014, 112.200],
  ["M9", 29.014, 114.200],
  ["M9", 29.014, 116.200],
  ["M9", 29.014, 118.200],
  ["M9", 29.014, 120.200],
  ["M9", 18.614, 208.200],
  ["M9", 18.614, 210.200],
  ["M9", 18.614, 212.200],
  ["M9", 18.614, 214.200],
  ["M9", 18.614, 216.200],
  ["M9", 18.614, 218.200],
  ["M9", 18.614, 220.200],
  ["M9", 23.814, 208.200],
  ["M9", 23.814, 210.200],
  ["M9", 23.814, 212.200],
  ["M9", 23.814, 214.200],
  ["M9", 23.814, 216.200],
  ["M9", 23.814, 218.200],
  ["M9", 23.814, 220.200],
  ["M9", 29.014, 208.200],
  ["M9", 29.014, 210.200],
  ["M9", 29.014, 212.200],
  ["M9", 29.014, 214.200],
  ["M9", 29.014, 216.200],
  ["M9", 29.014, 218.200],
  ["M9", 29.014, 220.200],
  ["M9", 18.614, 308.200],
  ["M9", 18.614, 310.200],
  ["M9", 18.614, 312.200],
  ["M9", 18.614, 314.200],
  ["M9", 18.614, 316.200],
  ["M9", 18.614, 318.200],
  ["M9", 18.614, 320.200],
  ["M9", 23.814, 308.200],
  ["M9", 23.814, 310.200],
  ["M9", 23.814, 312.200],
  ["M9", 23.814, 314.200],
  ["M9", 23.814, 316.200],
  ["M9", 23.814, 318.200],
  ["M9", 23.814, 320.200],
  ["M9", 29.014, 308.200],
  ["M9", 29.014, 310.200],
  ["M9", 29.014, 312.200],
  ["M9", 29.014, 314.200],
  ["M9", 29.014, 316.200],
  ["M9", 29.014, 318.200],
  ["M9", 29.014, 320.200],
  ["M9", 18.614, 408.200],
  ["M9", 18.614, 410.200],
  ["M9", 18.614, 412.200],
  ["M9", 18.614, 414.200],
  ["M9", 18.614, 416.200],
  ["M9", 18.614, 418.200],
  ["M9", 18.614, 420.200],
  ["M9", 23.814, 408.200],
  ["M9", 23.814, 410.200],
  ["M9", 23.814, 412.200],
  ["M9", 23.814, 414.200],
  ["M9", 23.814, 416.200],
  ["M9", 23.814, 418.200],
  ["M9", 23.814, 420.200],
  ["M9", 29.014, 408.200],
  ["M9", 29.014, 410.200],
  ["M9", 29.014, 412.200],
  ["M9", 29.014, 414.200],
  ["M9", 29.014, 416.200],
  ["M9", 29.014, 418.200],
  ["M9", 29.014, 420.200],
  ["M9", 18.614, 508.200],
  ["M9", 18.614, 510.200],
  ["M9", 18.614, 512.200],
  ["M9", 18.614, 514.200],
  ["M9", 18.614, 516.200],
  ["M9", 18.614, 518.200],
  ["M9", 18.614, 520.200],
  ["M9", 23.814, 508.200],
  ["M9", 23.814, 510.200],
  ["M9", 23.814, 512.200],
  ["M9", 23.814, 514.200],
  ["M9", 23.814, 516.200],
  ["M9", 23.814, 518.200],
  ["M9", 23.814, 520.200],
  ["M9", 29.014, 508.200],
  ["M9", 29.014, 510.200],
  ["M9", 29.014, 512.200],
  ["M9", 29.014, 514.200],
  ["M9", 29.014, 516.200],
  ["M9", 29.014, 518.200],
  ["M9", 29.014, 520.200],
  ["M9", 18.614, 608.200],
  ["M9", 18.614, 610.200],
  ["M9", 18.614, 612.200],
  ["M9", 18.614, 614.200],
  ["M9", 18.614, 616.200],
  ["M9", 18.614, 618.200],
  ["M9", 18.614, 620.200],
  ["M9", 23.814, 608.200],
  ["M9", 23.814, 610.200],
  ["M9", 23.814, 612.200],
  ["M9", 23.814, 614.200],
  ["M9", 23.814, 616.200],
  ["M9", 23.814, 618.200],
  ["M9", 23.814, 620.200],
  ["M9", 29.014, 608.200],
  ["M9", 29.014, 610.200],
  ["M9", 29.014, 612.200],
  ["M9", 29.014, 614.200],
  ["M9", 29.014, 616.200],
  ["M9", 29.014, 618.200],
  ["M9", 29.014, 620.200],
  ["M9", 65.414, 58.200],
  ["M9", 65.414, 60.200],
  ["M9", 65.414, 62.200],
  ["M9", 65.414, 64.200],
  ["M9", 65.414, 66.200],
  ["M9", 65.414, 68.200],
  ["M9", 65.414, 70.200],
  ["M9", 70.614, 58.200],
  ["M9", 70.614, 60.200],
  ["M9", 70.614, 62.200],
  ["M9", 70.614, 64.200],
  ["M9", 70.614, 66.200],
  ["M9", 70.614, 68.200],
  ["M9", 70.614, 70.200],
  ["M9", 75.814, 58.200],
  ["M9", 75.814, 60.200],
  ["M9", 75.814, 62.200],
  ["M9", 75.814, 64.200],
  ["M9", 75.814, 66.200],
  ["M9", 75.814, 68.200],
  ["M9", 75.814, 70.200],
  ["M9", 65.414, 158.200],
  ["M9", 65.414, 160.200],
  ["M9", 65.414, 162.200],
  ["M9", 65.414, 164.200],
  ["M9", 65.414, 166.200],
  ["M9", 65.414, 168.200],
  ["M9", 65.414, 170.200],
  ["M9", 70.614, 158.200],
  ["M9", 70.614, 160.200],
  ["M9", 70.614, 162.200],
  ["M9", 70.614, 164.200],
  ["M9", 70.614, 166.200],
  ["M9", 70.614, 168.200],
  ["M9", 70.614, 170.200],
  ["M9", 75.814, 158.200],
  ["M9", 75.814, 160.200],
  ["M9", 75.814, 162.200],
  ["M9", 75.814, 164.200],
  ["M9", 75.814, 166.200],
  ["M9", 75.814, 168.200],
  ["M9", 75.814, 170.200],
  ["M9", 65.414, 258.200],
  ["M9", 65.414, 260.200],
  ["M9", 65.414, 262.200],
  ["M9", 65.414, 264.200],
  ["M9", 65.414, 266.200],
  ["M9", 65.414, 268.200],
  ["M9", 65.414, 270.200],
  ["M9", 70.614, 258.200],
  ["M9", 70.614, 260.200],
  ["M9", 70.614, 262.200],
  ["M9", 70.614, 264.200],
  ["M9", 70.614, 266.200],
  ["M9", 70.614, 268.200],
  ["M9", 70.614, 270.200],
  ["M9", 75.814, 258.200],
  ["M9", 75.814, 260.200],
  ["M9", 75.814, 262.200],
  ["M9", 75.814, 264.200],
  ["M9", 75.814, 266.200],
  ["M9", 75.814, 268.200],
  ["M9", 75.814, 270.200],
  ["M9", 65.414, 358.200],
  ["M9", 65.414, 360.200],
  ["M9", 65.414, 362.200],
  ["M9", 65.414, 364.200],
  ["M9", 65.414, 366.200],
  ["M9", 65.414, 368.200],
  ["M9", 65.414, 370.200],
  ["M9", 70.614, 358.200],
  ["M9", 70.614, 360.200],
  ["M9", 70.614, 362.200],
  ["M9", 70.614, 364.200],
  ["M9", 70.614, 366.200],
  ["M9", 70.614, 368.200],
  ["M9", 70.614, 370.200],
  ["M9", 75.814, 358.200],
  ["M9", 75.814, 360.200],
  ["M9", 75.814, 362.200],
  ["M9", 75.814, 364.200],
  ["M9", 75.814, 366.200],
  ["M9", 75.814, 368.200],
  ["M9", 75.814, 370.200],
  ["M9", 65.414, 458.200],
  ["M9", 65.414, 460.200],
  ["M9", 65.414, 462.200],
  ["M9", 65.414, 464.200],
  ["M9", 65.414, 466.200],
  ["M9", 65.414, 468.200],
  ["M9", 65.414, 470.200],
  ["M9", 70.614, 458.200],
  ["M9", 70.614, 460.200],
  ["M9", 70.614, 462.200],
  ["M9", 70.614, 464.200],
  ["M9", 70.614, 466.200],
  ["M9", 70.614, 468.200],
  ["M9", 70.614, 470.200],
  ["M9", 75.814, 458.200],
  ["M9", 75.814, 460.200],
  ["M9", 75.814, 462.200],
  ["M9", 75.814, 464.200],
  ["M9", 75.814, 466.200],
  ["M9", 75.814, 468.200],
  ["M9", 75.814, 470.200],
  ["M9", 65.414, 558.200],
  ["M9", 65.414, 560.200],
  ["M9", 65.414, 562.200],
  ["M9", 65.414, 564.200],
  ["M9", 65.414, 566.200],
  ["M9", 65.414, 568.200],
  ["M9", 65.414, 570.200],
  ["M9", 70.614, 558.200],
  ["M9", 70.614, 560.200],
  ["M9", 70.614, 562.200],
  ["M9", 70.614, 564.200],
  ["M9", 70.614, 566.200],
  ["M9", 70.614, 568.200],
  ["M9", 70.614, 570.200],
  ["M9", 75.814, 558.200],
  ["M9", 75.814, 560.200],
  ["M9", 75.814, 562.200],
  ["M9", 75.814, 564.200],
  ["M9", 75.814, 566.200],
  ["M9", 75.814, 568.200],
  ["M9", 75.814, 570.200],
  ["M9", 117.414, 8.200],
  ["M9", 117.414, 10.200],
  ["M9", 117.414, 12.200],
  ["M9", 117.414, 14.200],
  ["M9", 117.414, 16.200],
  ["M9", 117.414, 18.200],
  ["M9", 117.414, 20.200],
  ["M9", 122.614, 8.200],
  ["M9", 122.614, 10.200],
  ["M9", 122.614, 12.200],
  ["M9", 122.614, 14.200],
  ["M9", 122.614, 16.200],
  ["M9", 122.614, 18.200],
  ["M9", 122.614, 20.200],
  ["M9", 127.814, 8.200],
  ["M9", 127.814, 10.200],
  ["M9", 127.814, 12.200],
  ["M9", 127.814, 14.200],
  ["M9", 127.814, 16.200],
  ["M9", 127.814, 18.200],
  ["M9", 127.814, 20.200],
  ["M9", 117.414, 108.200],
  ["M9", 117.414, 110.200],
  ["M9", 117.414, 112.200],
  ["M9", 117.414, 114.200],
  ["M9", 117.414, 116.200],
  ["M9", 117.414, 118.200],
  ["M9", 117.414, 120.200],
  ["M9", 122.614, 108.200],
  ["M9", 122.614, 110.200],
  ["M9", 122.614, 112.200],
  ["M9", 122.614, 114.200],
  ["M9", 122.614, 116.200],
  ["M9", 122.614, 118.200],
  ["M9", 122.614, 120.200],
  ["M9", 127.814, 108.200],
  ["M9", 127.814, 110.200],
  ["M9", 127.814, 112.200],
  ["M9", 127.814, 114.200],
  ["M9", 127.814, 116.200],
  ["M9", 127.814, 118.200],
  ["M9", 127.814, 120.200],
  ["M9", 117.414, 208.200],
  ["M9", 117.414, 210.200],
  ["M9", 117.414, 212.200],
  ["M9", 117.414, 214.200],
  ["M9", 117.414, 216.200],
  ["M9", 117.414, 218.200],
  ["M9", 117.414, 220.200],
  ["M9", 122.614, 208.200],
  ["M9", 122.614, 210.200],
  ["M9", 122.614, 212.200],
  ["M9", 122.614, 214.200],
  ["M9", 122.614, 216.200],
  ["M9", 122.614, 218.200],
  ["M9", 122.614, 220.200],
  ["M9", 127.814, 208.200],
  ["M9", 127.814, 210.200],
  ["M9", 127.814, 212.200],
  ["M9", 127.814, 214.200],
  ["M9", 127.814, 216.200],
  ["M9", 127.814, 218.200],
  ["M9", 127.814, 220.200],
  ["M9", 117.414, 308.200],
  ["M9", 117.414, 310.200],
  ["M9", 117.414, 312.200],
  ["M9", 117.414, 314.200],
  ["M9", 117.414, 316.200],
  ["M9", 117.414, 318.200],
  ["M9", 117.414, 320.200],
  ["M9", 122.614, 308.200],
  ["M9", 122.614, 310.200],
  ["M9", 122.614, 312.200],
  ["M9", 122.614, 314.200],
  ["M9", 122.614, 316.200],
  ["M9", 122.614, 318.200],
  ["M9", 122.614, 320.200],
  ["M9", 127.814, 308.200],
  ["M9", 127.814, 310.200],
  ["M9", 127.814, 312.200],
  ["M9", 127.814, 314.200],
  ["M9", 127.814, 316.200],
  ["M9", 127.814, 318.200],
  ["M9", 127.814, 320.200],
  ["M9", 117.414, 408.200],
  ["M9", 117.414, 410.200],
  ["M9", 117.414, 412.200],
  ["M9", 117.414, 414.200],
  ["M9", 117.414, 416.200],
  ["M9", 117.414, 418.200],
  ["M9", 117.414, 420.200],
  ["M9", 122.614, 408.200],
  ["M9", 122.614, 410.200],
  ["M9", 122.614, 412.200],
  ["M9", 122.614, 414.200],
  ["M9", 122.614, 416.200],
  ["M9", 122.614, 418.200],
  ["M9", 122.614, 420.200],
  ["M9", 127.814, 408.200],
  ["M9", 127.814, 410.200],
  ["M9", 127.814, 412.200],
  ["M9", 127.814, 414.200],
  ["M9", 127.814, 416.200],
  ["M9", 127.814, 418.200],
  ["M9", 127.814, 420.200],
  ["M9", 117.414, 508.200],
  ["M9", 117.414, 510.200],
  ["M9", 117.414, 512.200],
  ["M9", 117.414, 514.200],
  ["M9", 117.414, 516.200],
  ["M9", 117.414, 518.200],
  ["M9", 117.414, 520.200],
  ["M9", 122.614, 508.200],
  ["M9", 122.614, 510.200],
  ["M9", 122.614, 512.200],
  ["M9", 122.614, 514.200],
  ["M9", 122.614, 516.200],
  ["M9", 122.614, 518.200],
  ["M9", 122.614, 520.200],
  ["M9", 127.814, 508.200],
  ["M9", 127.814, 510.200],
  ["M9", 127.814, 512.200],
  ["M9", 127.814, 514.200],
  ["M9", 127.814, 516.200],
  ["M9", 127.814, 518.200],
  ["M9", 127.814, 520.200],
  ["M9", 117.414, 608.200],
  ["M9", 117.414, 610.200],
  ["M9", 117.414, 612.200],
  ["M9", 117.414, 614.200],
  ["M9", 117.414, 616.200],
  ["M9", 117.414, 618.200],
  ["M9", 117.414, 620.200],
  ["M9", 122.614, 608.200],
  ["M9", 122.614, 610.200],
  ["M9", 122.614, 612.200],
  ["M9", 122.614, 614.200],
  ["M9", 122.614, 616.200],
  ["M9", 122.614, 618.200],
  ["M9", 122.614, 620.200],
  ["M9", 127.814, 608.200],
  ["M9", 127.814, 610.200],
  ["M9", 127.814, 612.200],
  ["M9", 127.814, 614.200],
  ["M9", 127.814, 616.200],
  ["M9", 127.814, 618.200],
  ["M9", 127.814, 620.200],
  ["M9", 169.414, 58.200],
  ["M9", 169.414, 60.200],
  ["M9", 169.414, 62.200],
  ["M9", 169.414, 64.200],
  ["M9", 169.414, 66.200],
  ["M9", 169.414, 68.200],
  ["M9", 169.414, 70.200],
  ["M9", 174.614, 58.200],
  ["M9", 174.614, 60.200],
  ["M9", 174.614, 62.200],
  ["M9", 174.614, 64.200],
  ["M9", 174.614, 66.200],
  ["M9", 174.614, 68.200],
  ["M9", 174.614, 70.200],
  ["M9", 169.414, 158.200],
  ["M9", 169.414, 160.200],
  ["M9", 169.414, 162.200],
  ["M9", 169.414, 164.200],
  ["M9", 169.414, 166.200],
  ["M9", 169.414, 168.200],
  ["M9", 169.414, 170.200],
  ["M9", 174.614, 158.200],
  ["M9", 174.614, 160.200],
  ["M9", 174.614, 162.200],
  ["M9", 174.614, 164.200],
  ["M9", 174.614, 166.200],
  ["M9", 174.614, 168.200],
  ["M9", 174.614, 170.200],
  ["M9", 169.414, 258.200],
  ["M9", 169.414, 260.200],
  ["M9", 169.414, 262.200],
  ["M9", 169.414, 264.200],
  ["M9", 169.414, 266.200],
  ["M9", 169.414, 268.200],
  ["M9", 169.414, 270.200],
  ["M9", 174.614, 258.200],
  ["M9", 174.614, 260.200],
  ["M9", 174.614, 262.200],
  ["M9", 174.614, 264.200],
  ["M9", 174.614, 266.200],
  ["M9", 174.614, 268.200],
  ["M9", 174.614, 270.200],
  ["M9", 169.414, 358.200],
  ["M9", 169.414, 360.200],
  ["M9", 169.414, 362.200],
  ["M9", 169.414, 364.200],
  ["M9", 169.414, 366.200],
  ["M9", 169.414, 368.200],
  ["M9", 169.414, 370.200],
  ["M9", 174.614, 358.200],
  ["M9", 174.614, 360.200],
  ["M9", 174.614, 362.200],
  ["M9", 174.614, 364.200],
  ["M9", 174.614, 366.200],
  ["M9", 174.614, 368.200],
  ["M9", 174.614, 370.200],
  ["M9", 169.414, 458.200],
  ["M9", 169.414, 460.200],
  ["M9", 169.414, 462.200],
  ["M9", 169.414, 464.200],
  ["M9", 169.414, 466.200],
  ["M9", 169.414, 468.200],
  ["M9", 169.414, 470.200],
  ["M9", 174.614, 458.200],
  ["M9", 174.614, 460.200],
  ["M9", 174.614, 462.200],
  ["M9", 174.614, 464.200],
  ["M9", 174.614, 466.200],
  ["M9", 174.614, 468.200],
  ["M9", 174.614, 470.200],
  ["M9", 169.414, 558.200],
  ["M9", 169.414, 560.200],
  ["M9", 169.414, 562.200],
  ["M9", 169.414, 564.200],
  ["M9", 169.414, 566.200],
  ["M9", 169.414, 568.200],
  ["M9", 169.414, 570.200],
  ["M9", 174.614, 558.200],
  ["M9", 174.614, 560.200],
  ["M9", 174.614, 562.200],
  ["M9", 174.614, 564.200],
  ["M9", 174.614, 566.200],
  ["M9", 174.614, 568.200],
  ["M9", 174.614, 570.200],
  ["M9", 216.214, 8.200],
  ["M9", 216.214, 10.200],
  ["M9", 216.214, 12.200],
  ["M9", 216.214, 14.200],
  ["M9", 216.214, 16.200],
  ["M9", 216.214, 18.200],
  ["M9", 216.214, 20.200],
  ["M9", 221.414, 8.200],
  ["M9", 221.414, 10.200],
  ["M9", 221.414, 12.200],
  ["M9", 221.414, 14.200],
  ["M9", 221.414, 16.200],
  ["M9", 221.414, 18.200],
  ["M9", 221.414, 20.200],
  ["M9", 226.614, 8.200],
  ["M9", 226.614, 10.200],
  ["M9", 226.614, 12.200],
  ["M9", 226.614, 14.200],
  ["M9", 226.614, 16.200],
  ["M9", 226.614, 18.200],
  ["M9", 226.614, 20.200],
  ["M9", 216.214, 108.200],
  ["M9", 216.214, 110.200],
  ["M9", 216.214, 112.200],
  ["M9", 216.214, 114.200],
  ["M9", 216.214, 116.200],
  ["M9", 216.214, 118.200],
  ["M9", 216.214, 120.200],
  ["M9", 221.414, 108.200],
  ["M9", 221.414, 110.200],
  ["M9", 221.414, 112.200],
  ["M9", 221.414, 114.200],
  ["M9", 221.414, 116.200],
  ["M9", 221.414, 118.200],
  ["M9", 221.414, 120.200],
  ["M9", 226.614, 108.200],
  ["M9", 226.614, 110.200],
  ["M9", 226.614, 112.200],
  ["M9", 226.614, 114.200],
  ["M9", 226.614, 116.200],
  ["M9", 226.614, 118.200],
  ["M9", 226.614, 120.200],
  ["M9", 216.214, 208.200],
  ["M9", 216.214, 210.200],
  ["M9", 216.214, 212.200],
  ["M9", 216.214, 214.200],
  ["M9", 216.214, 216.200],
  ["M9", 216.214, 218.200],
  ["M9", 216.214, 220.200],
  ["M9", 221.414, 208.200],
  ["M9", 221.414, 210.200],
  ["M9", 221.414, 212.200],
  ["M9", 221.414, 214.200],
  ["M9", 221.414, 216.200],
  ["M9", 221.414, 218.200],
  ["M9", 221.414, 220.200],
  ["M9", 226.614, 208.200],
  ["M9", 226.614, 210.200],
  ["M9", 226.614, 212.200],
  ["M9", 226.614, 214.200],
  ["M9", 226.614, 216.200],
  ["M9", 226.614, 218.200],
  ["M9", 226.614, 220.200],
  ["M9", 216.214, 308.200],
  ["M9", 216.214, 310.200],
  ["M9", 216.214, 312.200],
  ["M9", 216.214, 314.200],
  ["M9", 216.214, 316.200],
  ["M9", 216.214, 318.200],
  ["M9", 216.214, 320.200],
  ["M9", 221.414, 308.200],
  ["M9", 221.414, 310.200],
  ["M9", 221.414, 312.200],
  ["M9", 221.414, 314.200],
  ["M9", 221.414, 316.200],
  ["M9", 221.414, 318.200],
  ["M9", 221.414, 320.200],
  ["M9", 226.614, 308.200],
  ["M9", 226.614, 310.200],
  ["M9", 226.614, 312.200],
  ["M9", 226.614, 314.200],
  ["M9", 226.614, 316.200],
  ["M9", 226.614, 318.200],
  ["M9", 226.614, 320.200],
  ["M9", 216.214, 408.200],
  ["M9", 216.214, 410.200],
  ["M9", 216.214, 412.200],
  ["M9", 216.214, 414.200],
  ["M9", 216.214, 416.200],
  ["M9", 216.214, 418.200],
  ["M9", 216.214, 420.200],
  ["M9", 221.414, 408.200],
  ["M9", 221.414, 410.200],
  ["M9", 221.414, 412.200],
  ["M9", 221.414, 414.200],
  ["M9", 221.414, 416.200],
  ["M9", 221.414, 418.200],
  ["M9", 221.414, 420.200],
  ["M9", 226.614, 408.200],
  ["M9", 226.614, 410.200],
  ["M9", 226.614, 412.200],
  ["M9", 226.614, 414.200],
  ["M9", 226.614, 416.200],
  ["M9", 226.614, 418.200],
  ["M9", 226.614, 420.200],
  ["M9", 216.214, 508.200],
  ["M9", 216.214, 510.200],
  ["M9", 216.214, 512.200],
  ["M9", 216.214, 514.200],
  ["M9", 216.214, 516.200],
  ["M9", 216.214, 518.200],
  ["M9", 216.214, 520.200],
  ["M9", 221.414, 508.200],
  ["M9", 221.414, 510.200],
  ["M9", 221.414, 512.200],
  ["M9", 221.414, 514.200],
  ["M9", 221.414, 516.200],
  ["M9", 221.414, 518.200],
  ["M9", 221.414, 520.200],
  ["M9", 226.614, 508.200],
  ["M9", 226.614, 510.200],
  ["M9", 226.614, 512.200],
  ["M9", 226.614, 514.200],
  ["M9", 226.614, 516.200],
  ["M9", 226.614, 518.200],
  ["M9", 226.614, 520.200],
  ["M9", 216.214, 608.200],
  ["M9", 216.214, 610.200],
  ["M9", 216.214, 612.200],
  ["M9", 216.214, 614.200],
  ["M9", 216.214, 616.200],
  ["M9", 216.214, 618.200],
  ["M9", 216.214, 620.200],
  ["M9", 221.414, 608.200],
  ["M9", 221.414, 610.200],
  ["M9", 221.414, 612.200],
  ["M9", 221.414, 614.200],
  ["M9", 221.414, 616.200],
  ["M9", 221.414, 618.200],
  ["M9", 221.414, 620.200],
  ["M9", 226.614, 608.200],
  ["M9", 226.614, 610.200],
  ["M9", 226.614, 612.200],
  ["M9", 226.614, 614.200],
  ["M9", 226.614, 616.200],
  ["M9", 226.614, 618.200],
  ["M9", 226.614, 620.200]
]
sources.VSS = [
  ["M9", 16.014, 58.200],
  ["M9", 16.014, 60.200],
  ["M9", 16.014, 62.200],
  ["M9", 16.014, 64.200],
  ["M9", 16.014, 66.200],
  ["M9", 16.014, 68.200],
  ["M9", 16.014, 70.200],
  ["M9", 21.214, 58.200],
  ["M9", 21.214, 60.200],
  ["M9", 21.214, 62.200],
  ["M9", 21.214, 64.200],
  ["M9", 21.214, 66.200],
  ["M9", 21.214, 68.200],
  ["M9", 21.214, 70.200],
  ["M9", 26.414, 58.200],
  ["M9", 26.414, 60.200],
  ["M9", 26.414, 62.200],
  ["M9", 26.414, 64.200],
  ["M9", 26.414, 66.200],
  ["M9", 26.414, 68.200],
  ["M9", 26.414, 70.200],
  ["M9", 16.014, 158.200],
  ["M9", 16.014, 160.200],
  ["M9", 16.014, 162.200],
  ["M9", 16.014, 164.200],
  ["M9", 16.014, 166.200],
  ["M9", 16.014, 168.200],
  ["M9", 16.014, 170.200],
  ["M9", 21.214, 158.200],
  ["M9", 21.214, 160.200],
  ["M9", 21.214, 162.200],
  ["M9", 21.214, 164.200],
  ["M9", 21.214, 166.200],
  ["M9", 21.214, 168.200],
  ["M9", 21.214, 170.200],
  ["M9", 26.414, 158.200],
  ["M9", 26.414, 160.200],
  ["M9", 26.414, 162.200],
  ["M9", 26.414, 164.200],
  ["M9", 26.414, 166.200],
  ["M9", 26.414, 168.200],
  ["M9", 26.414, 170.200],
  ["M9", 16.014, 258.200],
  ["M9", 16.014, 260.200],
  ["M9", 16.014, 262.200],
  ["M9", 16.014, 264.200],
  ["M9", 16.014, 266.200],
  ["M9", 16.014, 268.200],
  ["M9", 16.014, 270.200],
  ["M9", 21.214, 258.200],
  ["M9", 21.214, 260.200],
  ["M9", 21.214, 262.200],
  ["M9", 21.214, 264.200],
  ["M9", 21.214, 266.200],
  ["M9", 21.214, 268.200],
  ["M9", 21.214, 270.200],
  ["M9", 26.414, 258.200],
  ["M9", 26.414, 260.200],
  ["M9", 26.414, 262.200],
  ["M9", 26.414, 264.200],
  ["M9", 26.414, 266.200],
  ["M9", 26.414, 268.200],
  ["M9", 26.414, 270.200],
  ["M9", 16.014, 358.200],
  ["M9", 16.014, 360.200],
  ["M9", 16.014, 362.200],
  ["M9", 16.014, 364.200],
  ["M9", 16.014, 366.200],
  ["M9", 16.014, 368.200],
  ["M9", 16.014, 370.200],
  ["M9", 21.214, 358.200],
  ["M9", 21.214, 360.200],
  ["M9", 21.214, 362.200],
  ["M9", 21.214, 364.200],
  ["M9", 21.214, 366.200],
  ["M9", 21.214, 368.200],
  ["M9", 21.214, 370.200],
  ["M9", 26.414, 358.200],
  ["M9", 26.414, 360.200],
  ["M9", 26.414, 362.200],
  ["M9", 26.414, 364.200],
  ["M9", 26.414, 366.200],
  ["M9", 26.414, 368.200],
  ["M9", 26.414, 370.200],
  ["M9", 16.014, 458.200],
  ["M9", 16.014, 460.200],
  ["M9", 16.014, 462.200],
  ["M9", 16.014, 464.200],
  ["M9", 16.014, 466.200],
  ["M9", 16.014, 468.200],
  ["M9", 16.014, 470.200],
  ["M9", 21.214, 458.200],
  ["M9", 21.214, 460.200],
  ["M9", 21.214, 462.200],
  ["M9", 21.214, 464.200],
  ["M9", 21.214, 466.200],
  ["M9", 21.214, 468.200],
  ["M9", 21.214, 470.200],
  ["M9", 26.414, 458.200],
  ["M9", 26.414, 460.200],
  ["M9", 26.414, 462.200],
  ["M9", 26.414, 464.200],
  ["M9", 26.414, 466.200],
  ["M9", 26.414, 468.200],
  ["M9", 26.414, 470.200],
  ["M9", 16.014, 558.200],
  ["M9", 16.014, 560.200],
  ["M9", 16.014, 562.200],
  ["M9", 16.014, 564.200],
  ["M9", 16.014, 566.200],
  ["M9", 16.014, 568.200],
  ["M9", 16.014, 570.200],
  ["M9", 21.214, 558.200],
  ["M9", 21.214, 560.200],
  ["M9", 21.214, 562.200],
  ["M9", 21.214, 564.200],
  ["M9", 21.214, 566.200],
  ["M9", 21.214, 568.200],
  ["M9", 21.214, 570.200],
  ["M9", 26.414, 558.200],
  ["M9", 26.414, 560.200],
  ["M9", 26.414, 562.200],
  ["M9", 26.414, 564.200],
  ["M9", 26.414, 566.200],
  ["M9", 26.414, 568.200],
  ["M9", 26.414, 570.200],
  ["M9", 68.014, 8.200],
  ["M9", 68.014, 10.200],
  ["M9", 68.014, 12.200],
  ["M9", 68.014, 14.200],
  ["M9", 68.014, 16.200],
  ["M9", 68.014, 18.200],
  ["M9", 68.014, 20.200],
  ["M9", 73.214, 8.200],
  ["M9", 73.214, 10.200],
  ["M9", 73.214, 12.200],
  ["M9", 73.214, 14.200],
  ["M9", 73.214, 16.200],
  ["M9", 73.214, 18.200],
  ["M9", 73.214, 20.200],
  ["M9", 78.414, 8.200],
  ["M9", 78.414, 10.200],
  ["M9", 78.414, 12.200],
  ["M9", 78.414, 14.200],
  ["M9", 78.414, 16.200],
  ["M9", 78.414, 18.200],
  ["M9", 78.414, 20.200],
  ["M9", 68.014, 108.200],
  ["M9", 68.014, 110.200],
  ["M9", 68.014, 112.200],
  ["M9", 68.014, 114.200],
  ["M9", 68.014, 116.200],
  ["M9", 68.014, 118.200],
  ["M9", 68.014, 120.200],
  ["M9", 73.214, 108.200],
  ["M9", 73.214, 110.200],
  ["M9", 73.214, 112.200],
  ["M9", 73.214, 114.200],
  ["M9", 73.214, 116.200],
  ["M9", 73.214, 118.200],
  ["M9", 73.214, 120.200],
  ["M9", 78.414, 108.200],
  ["M9", 78.414, 110.200],
  ["M9", 78.414, 112.200],
  ["M9", 78.414, 114.200],
  ["M9", 78.414, 116.200],
  ["M9", 78.414, 118.200],
  ["M9", 78.414, 120.200],
  ["M9", 68.014, 208.200],
  ["M9", 68.014, 210.200],
  ["M9", 68.014, 212.200],
  ["M9", 68.014, 214.200],
  ["M9", 68.014, 216.200],
  ["M9", 68.014, 218.200],
  ["M9", 68.014, 220.200],
  ["M9", 73.214, 208.200],
  ["M9", 73.214, 210.200],
  ["M9", 73.214, 212.200],
  ["M9", 73.214, 214.200],
  ["M9", 73.214, 216.200],
  ["M9", 73.214, 218.200],
  ["M9", 73.214, 220.200],
  ["M9", 78.414, 208.200],
  ["M9", 78.414, 210.200],
  ["M9", 78.414, 212.200],
  ["M9", 78.414, 214.200],
  ["M9", 78.414, 216.200],
  ["M9", 78.414, 218.200],
  ["M9", 78.414, 220.200],
  ["M9", 68.014, 308.200],
  ["M9", 68.014, 310.200],
  ["M9", 68.014, 312.200],
  ["M9", 68.014, 314.200],
  ["M9", 68.014, 316.200],
  ["M9", 68.014, 318.200],
  ["M9", 68.014, 320.200],
  ["M9", 73.214, 308.200],
  ["M9", 73.214, 310.200],
  ["M9", 73.214, 312.200],
  ["M9", 73.214, 314.200],
  ["M9", 73.214, 316.200],
  ["M9", 73.214, 318.200],
  ["M9", 73.214, 320.200],
  ["M9", 78.414, 308.200],
  ["M9", 78.414, 310.200],
  ["M9", 78.414, 312.200],
  ["M9", 78.414, 314.200],
  ["M9", 78.414, 316.200],
  ["M9", 78.414, 318.200],
  ["M9", 78.414, 320.200],
  ["M9", 68.014, 408.200],
  ["M9", 68.014, 410.200],
  ["M9", 68.014, 412.200],
  ["M9", 68.014, 414.200],
  ["M9", 68.014, 416.200],
  ["M9", 68.014, 418.200],
  ["M9", 68.014, 420.200],
  ["M9", 73.214, 408.200],
  ["M9", 73.214, 410.200],
  ["M9", 73.214, 412.200],
  ["M9", 73.214, 414.200],
  ["M9", 73.214, 416.200],
  ["M9", 73.214, 418.200],
  ["M9", 73.214, 420.200],
  ["M9", 78.414, 408.200],
  ["M9", 78.414, 410.200],
  ["M9", 78.414, 412.200],
  ["M9", 78.414, 414.200],
  ["M9", 78.414, 416.200],
  ["M9", 78.414, 418.200],
  ["M9", 78.414, 420.200],
  ["M9", 68.014, 508.200],
  ["M9", 68.014, 510.200],
  ["M9", 68.014, 512.200],
  ["M9", 68.014, 514.200],
  ["M9", 68.014, 516.200],
  ["M9", 68.014, 518.200],
  ["M9", 68.014, 520.200],
  ["M9", 73.214, 508.200],
  ["M9", 73.214, 510.200],
  ["M9", 73.214, 512.200],
  ["M9", 73.214, 514.200],
  ["M9", 73.214, 516.200],
  ["M9", 73.214, 518.200],
  ["M9", 73.214, 520.200],
  ["M9", 78.414, 508.200],
  ["M9", 78.414, 510.200],
  ["M9", 78.414, 512.200],
  ["M9", 78.414, 514.200],
  ["M9", 78.414, 516.200],
  ["M9", 78.414, 518.200],
  ["M9", 78.414, 520.200],
  ["M9", 68.014, 608.200],
  ["M9", 68.014, 610.200],
  ["M9", 68.014, 612.200],
  ["M9", 68.014, 614.200],
  ["M9", 68.014, 616.200],
  ["M9", 68.014, 618.200],
  ["M9", 68.014, 620.200],
  ["M9", 73.214, 608.200],
  ["M9", 73.214, 610.200],
  ["M9", 73.214, 612.200],
  ["M9", 73.214, 614.200],
  ["M9", 73.214, 616.200],
  ["M9", 73.214, 618.200],
  ["M9", 73.214, 620.200],
  ["M9", 78.414, 608.200],
  ["M9", 78.414, 610.200],
  ["M9", 78.414, 612.200],
  ["M9", 78.414, 614.200],
  ["M9", 78.414, 616.200],
  ["M9", 78.414, 618.200],
  ["M9", 78.414, 620.200],
  ["M9", 120.014, 58.200],
  ["M9", 120.014, 60.200],
  ["M9", 120.014, 62.200],
  ["M9", 120.014, 64.200],
  ["M9", 120.014, 66.200],
  ["M9", 120.014, 68.200],
  ["M9", 120.014, 70.200],
  ["M9", 125.214, 58.200],
  ["M9", 125.214, 60.200],
  ["M9", 125.214, 62.200],
  ["M9", 125.214, 64.200],
  ["M9", 125.214, 66.200],
  ["M9", 125.214, 68.200],
  ["M9", 125.214, 70.200],
  ["M9", 120.014, 158.200],
  ["M9", 120.014, 160.200],
  ["M9", 120.014, 162.200],
  ["M9", 120.014, 164.200],
  ["M9", 120.014, 166.200],
  ["M9", 120.014, 168.200],
  ["M9", 120.014, 170.200],
  ["M9", 125.214, 158.200],
  ["M9", 125.214, 160.200],
  ["M9", 125.214, 162.200],
  ["M9", 125.214, 164.200],
  ["M9", 125.214, 166.200],
  ["M9", 125.214, 168.200],
  ["M9", 125.214, 170.200],
  ["M9", 120.014, 258.200],
  ["M9", 120.014, 260.200],
  ["M9", 120.014, 262.200],
  ["M9", 120.014, 264.200],
  ["M9", 120.014, 266.200],
  ["M9", 120.014, 268.200],
  ["M9", 120.014, 270.200],
  ["M9", 125.214, 258.200],
  ["M9", 125.214, 260.200],
  ["M9", 125.214, 262.200],
  ["M9", 125.214, 264.200],
  ["M9", 125.214, 266.200],
  ["M9", 125.214, 268.200],
  ["M9", 125.214, 270.200],
  ["M9", 120.014, 358.200],
  ["M9", 120.014, 360.200],
  ["M9", 120.014, 362.200],
  ["M9", 120.014, 364.200],
  ["M9", 120.014, 366.200],
  ["M9", 120.014, 368.200],
  ["M9", 120.014, 370.200],
  ["M9", 125.214, 358.200],
  ["M9", 125.214, 360.200],
  ["M9", 125.214, 362.200],
  ["M9", 125.214, 364.200],
  ["M9", 125.214, 366.200],
  ["M9", 125.214, 368.200],
  ["M9", 125.214, 370.200],
  ["M9", 120.014, 458.200],
  ["M9", 120.014, 460.200],
  ["M9", 120.014, 462.200],
  ["M9", 120.014, 464.200],
  ["M9", 120.014, 466.200],
  ["M9", 120.014, 468.200],
  ["M9", 120.014, 470.200],
  ["M9", 125.214, 458.200],
  ["M9", 125.214, 460.200],
  ["M9", 125.214, 462.200],
  ["M9", 125.214, 464.200],
  ["M9", 125.214, 466.200],
  ["M9", 125.214, 468.200],
  ["M9", 125.214, 470.200],
  ["M9", 120.014, 558.200],
  ["M9", 120.014, 560.200],
  ["M9", 120.014, 562.200],
  ["M9", 120.014, 564.200],
  ["M9", 120.014, 566.200],
  ["M9", 120.014, 568.200],
  ["M9", 120.014, 570.200],
  ["M9", 125.214, 558.200],
  ["M9", 125.214, 560.200],
  ["M9", 125.214, 562.200],
  ["M9", 125.214, 564.200],
  ["M9", 125.214, 566.200],
  ["M9", 125.214, 568.200],
  ["M9", 125.214, 570.200],
  ["M9", 166.814, 8.200],
  ["M9", 166.814, 10.200],
  ["M9", 166.814, 12.200],
  ["M9", 166.814, 14.200],
  ["M9", 166.814, 16.200],
  ["M9", 166.814, 18.200],
  ["M9", 166.814, 20.200],
  ["M9", 172.014, 8.200],
  ["M9", 172.014, 10.200],
  ["M9", 172.014, 12.200],
  ["M9", 172.014, 14.200],
  ["M9", 172.014, 16.200],
  ["M9", 172.014, 18.200],
  ["M9", 172.014, 20.200],
  ["M9", 177.214, 8.200],
  ["M9", 177.214, 10.200],
  ["M9", 177.214, 12.200],
  ["M9", 177.214, 14.200],
  ["M9", 177.214, 16.200],
  ["M9", 177.214, 18.200],
  ["M9", 177.214, 20.200],
  ["M9", 166.814, 108.200],
  ["M9", 166.814, 110.200],
  ["M9", 166.814, 112.200],
  ["M9", 166.814, 114.200],
  ["M9", 166.814, 116.200],
  ["M9", 166.814, 118.200],
  ["M9", 166.814, 120.200],
  ["M9", 172.014, 108.200],
  ["M9", 172.014, 110.200],
  ["M9", 172.014, 112.200],
  ["M9", 172.014, 114.200],
  ["M9", 172.014, 116.200],
  ["M9", 172.014, 118.200],
  ["M9", 172.014, 120.200],
  ["M9", 177.214, 108.200],
  ["M9", 177.214, 110.200],
  ["M9", 177.214, 112.200],
  ["M9", 177.214, 114.200],
  ["M9", 177.214, 116.200],
  ["M9", 177.214, 118.200],
  ["M9", 177.214, 120.200],
  ["M9", 166.814, 208.200],
  ["M9", 166.814, 210.200],
  ["M9", 166.814, 212.200],
  ["M9", 166.814, 214.200],
  ["M9", 166.814, 216.200],
  ["M9", 166.814, 218.200],
  ["M9", 166.814, 220.200],
  ["M9", 172.014, 208.200],
  ["M9", 172.014, 210.200],
  ["M9", 172.014, 212.200],
  ["M9", 172.014, 214.200],
  ["M9", 172.014, 216.200],
  ["M9", 172.014, 218.200],
  ["M9", 172.014, 220.200],
  ["M9", 177.214, 208.200],
  ["M9", 177.214, 210.200],
  ["M9", 177.214, 212.200],
  ["M9", 177.214, 214.200],
  ["M9", 177.214, 216.200],
  ["M9", 177.214, 218.200],
  ["M9", 177.214, 220.200],
  ["M9", 166.814, 308.200],
  ["M9", 166.814, 310.200],
  ["M9", 166.814, 312.200],
  ["M9", 166.814, 314.200],
  ["M9", 166.814, 316.200],
  ["M9", 166.814, 318.200],
  ["M9", 166.814, 320.200],
  ["M9", 172.014, 308.200],
  ["M9", 172.014, 310.200],
  ["M9", 172.014, 312.200],
  ["M9", 172.014, 314.200],
  ["M9", 172.014, 316.200],
  ["M9", 172.014, 318.200],
  ["M9", 172.014, 320.200],
  ["M9", 177.214, 308.200],
  ["M9", 177.214, 310.200],
  ["M9", 177.214, 312.200],
  ["M9", 177.214, 314.200],
  ["M9", 177.214, 316.200],
  ["M9", 177.214, 318.200],
  ["M9", 177.214, 320.200],
  ["M9", 166.814, 408.200],
  ["M9", 166.814, 410.200],
  ["M9", 166.814, 412.200],
  ["M9", 166.814, 414.200],
  ["M9", 166.814, 416.200],
  ["M9", 166.814, 418.200],
  ["M9", 166.814, 420.200],
  ["M9", 172.014, 408.200],
  ["M9", 172.014, 410.200],
  ["M9", 172.014, 412.200],
  ["M9", 172.014, 414.200],
  ["M9", 172.014, 416.200],
  ["M9", 172.014, 418.200],
  ["M9", 172.014, 420.200],
  ["M9", 177.214, 408.200],
  ["M9", 177.214, 410.200],
  ["M9", 177.214, 412.200],
  ["M9", 177.214, 414.200],
  ["M9", 177.214, 416.200],
  ["M9", 177.214, 418.200],
  ["M9", 177.214, 420.200],
  ["M9", 166.814, 508.200],
  ["M9", 166.814, 510.200],
  ["M9", 166.814, 512.200],
  ["M9", 166.814, 514.200],
  ["M9", 166.814, 516.200],
  ["M9", 166.814, 518.200],
  ["M9", 166.814, 520.200],
  ["M9", 172.014, 508.200],
  ["M9", 172.014, 510.200],
  ["M9", 172.014, 512.200],
  ["M9", 172.014, 514.200],
  ["M9", 172.014, 516.200],
  ["M9", 172.014, 518.200],
  ["M9", 172.014, 520.200],
  ["M9", 177.214, 508.200],
  ["M9", 177.214, 510.200],
  ["M9", 177.214, 512.200],
  ["M9", 177.214, 514.200],
  ["M9", 177.214, 516.200],
  ["M9", 177.214, 518.200],
  ["M9", 177.214, 520.200],
  ["M9", 166.814, 608.200],
  ["M9", 166.814, 610.200],
  ["M9", 166.814, 612.200],
  ["M9", 166.814, 614.200],
  ["M9", 166.814, 616.200],
  ["M9", 166.814, 618.200],
  ["M9", 166.814, 620.200],
  ["M9", 172.014, 608.200],
  ["M9", 172.014, 610.200],
  ["M9", 172.014, 612.200],
  ["M9", 172.014, 614.200],
  ["M9", 172.014, 616.200],
  ["M9", 172.014, 618.200],
  ["M9", 172.014, 620.200],
  ["M9", 177.214, 608.200],
  ["M9", 177.214, 610.200],
  ["M9", 177.214, 612.200],
  ["M9", 177.214, 614.200],
  ["M9", 177.214, 616.200],
  ["M9", 177.214, 618.200],
  ["M9", 177.214, 620.200],
  ["M9", 218.814, 58.200],
  ["M9", 218.814, 60.200],
  ["M9", 218.814, 62.200],
  ["M9", 218.814, 64.200],
  ["M9", 218.814, 66.200],
  ["M9", 218.814, 68.200],
  ["M9", 218.814, 70.200],
  ["M9", 224.014, 58.200],
  ["M9", 224.014, 60.200],
  ["M9", 224.014, 62.200],
  ["M9", 224.014, 64.200],
  ["M9", 224.014, 66.200],
  ["M9", 224.014, 68.200],
  ["M9", 224.014, 70.200],
  ["M9", 229.214, 58.200],
  ["M9", 229.214, 60.200],
  ["M9", 229.214, 62.200],
  ["M9", 229.214, 64.200],
  ["M9", 229.214, 66.200],
  ["M9", 229.214, 68.200],
  ["M9", 229.214, 70.200],
  ["M9", 218.814, 158.200],
  ["M9", 218.814, 160.200],
  ["M9", 218.814, 162.200],
  ["M9", 218.814, 164.200],
  ["M9", 218.814, 166.200],
  ["M9", 218.814, 168.200],
  ["M9", 218.814, 170.200],
  ["M9", 224.014, 158.200],
  ["M9", 224.014, 160.200],
  ["M9", 224.014, 162.200],
  ["M9", 224.014, 164.200],
  ["M9", 224.014, 166.200],
  ["M9", 224.014, 168.200],
  ["M9", 224.014, 170.200],
  ["M9", 229.214, 158.200],
  ["M9", 229.214, 160.200],
  ["M9", 229.214, 162.200],
  ["M9", 229.214, 164.200],
  ["M9", 229.214, 166.200],
  ["M9", 229.214, 168.200],
  ["M9", 229.214, 170.200],
  ["M9", 218.814, 258.200],
  ["M9", 218.814, 260.200],
  ["M9", 218.814, 262.200],
  ["M9", 218.814, 264.200],
  ["M9", 218.814, 266.200],
  ["M9", 218.814, 268.200],
  ["M9", 218.814, 270.200],
  ["M9", 224.014, 258.200],
  ["M9", 224.014, 260.200],
  ["M9", 224.014, 262.200],
  ["M9", 224.014, 264.200],
  ["M9", 224.014, 266.200],
  ["M9", 224.014, 268.200],
  ["M9", 224.014, 270.200],
  ["M9", 229.214, 258.200],
  ["M9", 229.214, 260.200],
  ["M9", 229.214, 262.200],
  ["M9", 229.214, 264.200],
  ["M9", 229.214, 266.200],
  ["M9", 229.214, 268.200],
  ["M9", 229.214, 270.200],
  ["M9", 218.814, 358.200],
  ["M9", 218.814, 360.200],
  ["M9", 218.814, 362.200],
  ["M9", 218.814, 364.200],
  ["M9", 218.814, 366.200],
  ["M9", 218.814, 368.200],
  ["M9", 218.814, 370.200],
  ["M9", 224.014, 358.200],
  ["M9", 224.014, 360.200],
  ["M9", 224.014, 362.200],
  ["M9", 224.014, 364.200],
  ["M9", 224.014, 366.200],
  ["M9", 224.014, 368.200],
  ["M9", 224.014, 370.200],
  ["M9", 229.214, 358.200],
  ["M9", 229.214, 360.200],
  ["M9", 229.214, 362.200],
  ["M9", 229.214, 364.200],
  ["M9", 229.214, 366.200],
  ["M9", 229.214, 368.200],
  ["M9", 229.214, 370.200],
  ["M9", 218.814, 458.200],
  ["M9", 218.814, 460.200],
  ["M9", 218.814, 462.200],
  ["M9", 218.814, 464.200],
  ["M9", 218.814, 466.200],
  ["M9", 218.814, 468.200],
  ["M9", 218.814, 470.200],
  ["M9", 224.014, 458.200],
  ["M9", 224.014, 460.200],
  ["M9", 224.014, 462.200],
  ["M9", 224.014, 464.200],
  ["M9", 224.014, 466.200],
  ["M9", 224.014, 468.200],
  ["M9", 224.014, 470.200],
  ["M9", 229.214, 458.200],
  ["M9", 229.214, 460.200],
  ["M9", 229.214, 462.200],
  ["M9", 229.214, 464.200],
  ["M9", 229.214, 466.200],
  ["M9", 229.214, 468.200],
  ["M9", 229.214, 470.200],
  ["M9", 218.814, 558.200],
  ["M9", 218.814, 560.200],
  ["M9", 218.814, 562.200],
  ["M9", 218.814, 564.200],
  ["M9", 218.814, 566.200],
  ["M9", 218.814, 568.200],
  ["M9", 218.814, 570.200],
  ["M9", 224.014, 558.200],
  ["M9", 224.014, 560.200],
  ["M9", 224.014, 562.200],
  ["M9", 224.014, 564.200],
  ["M9", 224.014, 566.200],
  ["M9", 224.014, 568.200],
  ["M9", 224.014, 570.200],
  ["M9", 229.214, 558.200],
  ["M9", 229.214, 560.200],
  ["M9", 229.214, 562.200],
  ["M9", 229.214, 564.200],
  ["M9", 229.214, 566.200],
  ["M9", 229.214, 568.200],
  ["M9", 229.214, 570.200]
]
