# Bump feed points of the top, written by the top's power grid stage
[power]
sources.VDD = [
  ["M9", 12.760, 2.710],
  ["M9", 12.760, 6.310],
  ["M9", 12.760, 9.910],
  ["M9", 12.760, 13.510],
  ["M9", 12.760, 17.110],
  ["M9", 12.760, 82.710],
  ["M9", 12.760, 86.310],
  ["M9", 12.760, 89.910],
  ["M9", 12.760, 93.510],
  ["M9", 12.760, 97.110],
  ["M9", 12.760, 162.710],
  ["M9", 12.760, 166.310],
  ["M9", 12.760, 169.910],
  ["M9", 12.760, 173.510],
  ["M9", 12.760, 177.110],
  ["M9", 45.160, 42.710],
  ["M9", 45.160, 46.310],
  ["M9", 45.160, 49.910],
  ["M9", 45.160, 53.510],
  ["M9", 45.160, 57.110],
  ["M9", 55.960, 42.710],
  ["M9", 55.960, 46.310],
  ["M9", 55.960, 49.910],
  ["M9", 55.960, 53.510],
  ["M9", 55.960, 57.110],
  ["M9", 45.160, 122.710],
  ["M9", 45.160, 126.310],
  ["M9", 45.160, 129.910],
  ["M9", 45.160, 133.510],
  ["M9", 45.160, 137.110],
  ["M9", 55.960, 122.710],
  ["M9", 55.960, 126.310],
  ["M9", 55.960, 129.910],
  ["M9", 55.960, 133.510],
  ["M9", 55.960, 137.110],
  ["M9", 88.360, 2.710],
  ["M9", 88.360, 6.310],
  ["M9", 88.360, 9.910],
  ["M9", 88.360, 13.510],
  ["M9", 88.360, 17.110],
  ["M9", 99.160, 2.710],
  ["M9", 99.160, 6.310],
  ["M9", 99.160, 9.910],
  ["M9", 99.160, 13.510],
  ["M9", 99.160, 17.110],
  ["M9", 88.360, 82.710],
  ["M9", 88.360, 86.310],
  ["M9", 88.360, 89.910],
  ["M9", 88.360, 93.510],
  ["M9", 88.360, 97.110],
  ["M9", 99.160, 82.710],
  ["M9", 99.160, 86.310],
  ["M9", 99.160, 89.910],
  ["M9", 99.160, 93.510],
  ["M9", 99.160, 97.110],
  ["M9", 88.360, 162.710],
  ["M9", 88.360, 166.310],
  ["M9", 88.360, 169.910],
  ["M9", 88.360, 173.510],
  ["M9", 88.360, 177.110],
  ["M9", 99.160, 162.710],
  ["M9", 99.160, 166.310],
  ["M9", 99.160, 169.910],
  ["M9", 99.160, 173.510],
  ["M9", 99.160, 177.110],
  ["M9", 131.560, 42.710],
  ["M9", 131.560, 46.310],
  ["M9", 131.560, 49.910],
  ["M9", 131.560, 53.510],
  ["M9", 131.560, 57.110],
  ["M9", 131.560, 122.710],
  ["M9", 131.560, 126.310],
  ["M9", 131.560, 129.910],
  ["M9", 131.560, 133.510],
  ["M9", 131.560, 137.110],
  ["M9", 174.760, 2.710],
  ["M9", 174.760, 6.310],
  ["M9", 174.760, 9.910],
  ["M9", 174.760, 13.510],
  ["M9", 174.760, 17.110],
  ["M9", 174.760, 82.710],
  ["M9", 174.760, 86.310],
  ["M9", 174.760, 89.910],
  ["M9", 174.760, 93.510],
  ["M9", 174.760, 97.110],
  ["M9", 174.760, 162.710],
  ["M9", 174.760, 166.310],
  ["M9", 174.760, 169.910],
  ["M9", 174.760, 173.510],
  ["M9", 174.760, 177.110],
  ["M9", 207.160, 42.710],
  ["M9", 207.160, 46.310],
  ["M9", 207.160, 49.910],
  ["M9", 207.160, 53.510],
  ["M9", 207.160, 57.110],
  ["M9", 217.960, 42.710],
  ["M9", 217.960, 46.310],
  ["M9", 217.960, 49.910],
  ["M9", 217.960, 53.510],
  ["M9", 217.960, 57.110],
  ["M9", 207.160, 122.710],
  ["M9", 207.160, 126.310],
  ["M9", 207.160, 129.910],
  ["M9", 207.160, 133.510],
  ["M9", 207.160, 137.110],
  ["M9", 217.960, 122.710],
  ["M9", 217.960, 126.310],
  ["M9", 217.960, 129.910],
  ["M9", 217.960, 133.510],
  ["M9", 217.960, 137.110],
  ["M9", 250.360, 2.710],
  ["M9", 250.360, 6.310],
  ["M9", 250.360, 9.910],
  ["M9", 250.360, 13.510],
  ["M9", 250.360, 17.110],
  ["M9", 250.360, 82.710],
  ["M9", 250.360, 86.310],
  ["M9", 250.360, 89.910],
  ["M9", 250.360, 93.510],
  ["M9", 250.360, 97.110],
  ["M9", 250.360, 162.710],
  ["M9", 250.360, 166.310],
  ["M9", 250.360, 169.910],
  ["M9", 250.360, 173.510],
  ["M9", 250.360, 177.110],
  ["M9", 293.560, 42.710],
  ["M9", 293.560, 46.310],
  ["M9", 293.560, 49.910],
  ["M9", 293.560, 53.510],
  ["M9", 293.560, 57.110],
  ["M9", 293.560, 122.710],
  ["M9", 293.560, 126.310],
  ["M9", 293.560, 129.910],
  ["M9", 293.560, 133.510],
  ["M9", 293.560, 137.110],
  ["M9", 325.960, 2.710],
  ["M9", 325.960, 6.310],
  ["M9", 325.960, 9.910],
  ["M9", 325.960, 13.510],
  ["M9", 325.960, 17.110],
  ["M9", 336.760, 2.710],
  ["M9", 336.760, 6.310],
  ["M9", 336.760, 9.910],
  ["M9", 336.760, 13.510],
  ["M9", 336.760, 17.110],
  ["M9", 325.960, 82.710],
  ["M9", 325.960, 86.310],
  ["M9", 325.960, 89.910],
  ["M9", 325.960, 93.510],
  ["M9", 325.960, 97.110],
  ["M9", 336.760, 82.710],
  ["M9", 336.760, 86.310],
  ["M9", 336.760, 89.910],
  ["M9", 336.760, 93.510],
  ["M9", 336.760, 97.110],
  ["M9", 325.960, 162.710],
  ["M9", 325.960, 166.310],
  ["M9", 325.960, 169.910],
  ["M9", 325.960, 173.510],
  ["M9", 325.960, 177.110],
  ["M9", 336.760, 162.710],
  ["M9", 336.760, 166.310],
  ["M9", 336.760, 169.910],
  ["M9", 336.760, 173.510],
  ["M9", 336.760, 177.110],
  ["M9", 369.160, 42.710],
  ["M9", 369.160, 46.310],
  ["M9", 369.160, 49.910],
  ["M9", 369.160, 53.510],
  ["M9", 369.160, 57.110],
  ["M9", 369.160, 122.710],
  ["M9", 369.160, 126.310],
  ["M9", 369.160, 129.910],
  ["M9", 369.160, 133.510],
  ["M9", 369.160, 137.110],
  ["M9", 412.360, 2.710],
  ["M9", 412.360, 6.310],
  ["M9", 412.360, 9.910],
  ["M9", 412.360, 13.510],
  ["M9", 412.360, 17.110],
  ["M9", 412.360, 82.710],
  ["M9", 412.360, 86.310],
  ["M9", 412.360, 89.910],
  ["M9", 412.360, 93.510],
  ["M9", 412.360, 97.110],
  ["M9", 412.360, 162.710],
  ["M9", 412.360, 166.310],
  ["M9", 412.360, 169.910],
  ["M9", 412.360, 173.510],
  ["M9", 412.360, 177.110],
  ["M9", 455.560, 42.710],
  ["M9", 455.560, 46.310],
  ["M9", 455.560, 49.910],
  ["M9", 455.560, 53.510],
  ["M9", 455.560, 57.110],
  ["M9", 455.560, 122.710],
  ["M9", 455.560, 126.310],
  ["M9", 455.560, 129.910],
  ["M9", 455.560, 133.510],
  ["M9", 455.560, 137.110],
  ["M9", 487.960, 2.710],
  ["M9", 487.960, 6.310],
  ["M9", 487.960, 9.910],
  ["M9", 487.960, 13.510],
  ["M9", 487.960, 17.110],
  ["M9", 498.760, 2.710],
  ["M9", 498.760, 6.310],
  ["M9", 498.760, 9.910],
  ["M9", 498.760, 13.510],
  ["M9", 498.760, 17.110],
  ["M9", 487.960, 82.710],
  ["M9", 487.960, 86.310],
  ["M9", 487.960, 89.910],
  ["M9", 487.960, 93.510],
  ["M9", 487.960, 97.110],
  ["M9", 498.760, 82.710],
  ["M9", 498.760, 86.310],
  ["M9", 498.760, 89.910],
  ["M9", 498.760, 93.510],
  ["M9", 498.760, 97.110],
  ["M9", 487.960, 162.710],
  ["M9", 487.960, 166.310],
  ["M9", 487.960, 169.910],
  ["M9", 487.960, 173.510],
  ["M9", 487.960, 177.110],
  ["M9", 498.760, 162.710],
  ["M9", 498.760, 166.310],
  ["M9", 498.760, 169.910],
  ["M9", 498.760, 173.510],
  ["M9", 498.760, 177.110],
  ["M9", 531.160, 42.710],
  ["M9", 531.160, 46.310],
  ["M9", 531.160, 49.910],
  ["M9", 531.160, 53.510],
  ["M9", 531.160, 57.110],
  ["M9", 531.160, 122.710],
  ["M9", 531.160, 126.310],
  ["M9", 531.160, 129.910],
  ["M9", 531.160, 133.510],
  ["M9", 531.160, 137.110],
  ["M9", 574.360, 2.710],
  ["M9", 574.360, 6.310],
  ["M9", 574.360, 9.910],
  ["M9", 574.360, 13.510],
  ["M9", 574.360, 17.110],
  ["M9", 574.360, 82.710],
  ["M9", 574.360, 86.310],
  ["M9", 574.360, 89.910],
  ["M9", 574.360, 93.510],
  ["M9", 574.360, 97.110],
  ["M9", 574.360, 162.710],
  ["M9", 574.360, 166.310],
  ["M9", 574.360, 169.910],
  ["M9", 574.360, 173.510],
  ["M9", 574.360, 177.110],
  ["M9", 606.760, 42.710],
  ["M9", 606.760, 46.310],
  ["M9", 606.760, 49.910],
  ["M9", 606.760, 53.510],
  ["M9", 606.760, 57.110],
  ["M9", 617.560, 42.710],
  ["M9", 617.560, 46.310],
  ["M9", 617.560, 49.910],
  ["M9", 617.560, 53.510],
  ["M9", 617.560, 57.110],
  ["M9", 606.760, 122.710],
  ["M9", 606.760, 126.310],
  ["M9", 606.760, 129.910],
  ["M9", 606.760, 133.510],
  ["M9", 606.760, 137.110],
  ["M9", 617.560, 122.710],
  ["M9", 617.560, 126.310],
  ["M9", 617.560, 129.910],
  ["M9", 617.560, 133.510],
  ["M9", 617.560, 137.110],
]
sources.VSS = [
  ["M9", 10.160, 42.710],
  ["M9", 10.160, 46.310],
  ["M9", 10.160, 49.910],
  ["M9", 10.160, 53.510],
  ["M9", 10.160, 57.110],
  ["M9", 10.160, 122.710],
  ["M9", 10.160, 126.310],
  ["M9", 10.160, 129.910],
  ["M9", 10.160, 133.510],
  ["M9", 10.160, 137.110],
  ["M9", 53.360, 2.710],
  ["M9", 53.360, 6.310],
  ["M9", 53.360, 9.910],
  ["M9", 53.360, 13.510],
  ["M9", 53.360, 17.110],
  ["M9", 53.360, 82.710],
  ["M9", 53.360, 86.310],
  ["M9", 53.360, 89.910],
  ["M9", 53.360, 93.510],
  ["M9", 53.360, 97.110],
  ["M9", 53.360, 162.710],
  ["M9", 53.360, 166.310],
  ["M9", 53.360, 169.910],
  ["M9", 53.360, 173.510],
  ["M9", 53.360, 177.110],
  ["M9", 85.760, 42.710],
  ["M9", 85.760, 46.310],
  ["M9", 85.760, 49.910],
  ["M9", 85.760, 53.510],
  ["M9", 85.760, 57.110],
  ["M9", 96.560, 42.710],
  ["M9", 96.560, 46.310],
  ["M9", 96.560, 49.910],
  ["M9", 96.560, 53.510],
  ["M9", 96.560, 57.110],
  ["M9", 85.760, 122.710],
  ["M9", 85.760, 126.310],
  ["M9", 85.760, 129.910],
  ["M9", 85.760, 133.510],
  ["M9", 85.760, 137.110],
  ["M9", 96.560, 122.710],
  ["M9", 96.560, 126.310],
  ["M9", 96.560, 129.910],
  ["M9", 96.560, 133.510],
  ["M9", 96.560, 137.110],
  ["M9", 128.960, 2.710],
  ["M9", 128.960, 6.310],
  ["M9", 128.960, 9.910],
  ["M9", 128.960, 13.510],
  ["M9", 128.960, 17.110],
  ["M9", 128.960, 82.710],
  ["M9", 128.960, 86.310],
  ["M9", 128.960, 89.910],
  ["M9", 128.960, 93.510],
  ["M9", 128.960, 97.110],
  ["M9", 128.960, 162.710],
  ["M9", 128.960, 166.310],
  ["M9", 128.960, 169.910],
  ["M9", 128.960, 173.510],
  ["M9", 128.960, 177.110],
  ["M9", 172.160, 42.710],
  ["M9", 172.160, 46.310],
  ["M9", 172.160, 49.910],
  ["M9", 172.160, 53.510],
  ["M9", 172.160, 57.110],
  ["M9", 172.160, 122.710],
  ["M9", 172.160, 126.310],
  ["M9", 172.160, 129.910],
  ["M9", 172.160, 133.510],
  ["M9", 172.160, 137.110],
  ["M9", 215.360, 2.710],
  ["M9", 215.360, 6.310],
  ["M9", 215.360, 9.910],
  ["M9", 215.360, 13.510],
  ["M9", 215.360, 17.110],
  ["M9", 215.360, 82.710],
  ["M9", 215.360, 86.310],
  ["M9", 215.360, 89.910],
  ["M9", 215.360, 93.510],
  ["M9", 215.360, 97.110],
  ["M9", 215.360, 162.710],
  ["M9", 215.360, 166.310],
  ["M9", 215.360, 169.910],
  ["M9", 215.360, 173.510],
  ["M9", 215.360, 177.110],
  ["M9", 247.760, 42.710],
  ["M9", 247.760, 46.310],
  ["M9", 247.760, 49.910],
  ["M9", 247.760, 53.510],
  ["M9", 247.760, 57.110],
  ["M9", 258.560, 42.710],
  ["M9", 258.560, 46.310],
  ["M9", 258.560, 49.910],
  ["M9", 258.560, 53.510],
  ["M9", 258.560, 57.110],
  ["M9", 247.760, 122.710],
  ["M9", 247.760, 126.310],
  ["M9", 247.760, 129.910],
  ["M9", 247.760, 133.510],
  ["M9", 247.760, 137.110],
  ["M9", 258.560, 122.710],
  ["M9", 258.560, 126.310],
  ["M9", 258.560, 129.910],
  ["M9", 258.560, 133.510],
  ["M9", 258.560, 137.110],
  ["M9", 290.960, 2.710],
  ["M9", 290.960, 6.310],
  ["M9", 290.960, 9.910],
  ["M9", 290.960, 13.510],
  ["M9", 290.960, 17.110],
  ["M9", 290.960, 82.710],
  ["M9", 290.960, 86.310],
  ["M9", 290.960, 89.910],
  ["M9", 290.960, 93.510],
  ["M9", 290.960, 97.110],
  ["M9", 290.960, 162.710],
  ["M9", 290.960, 166.310],
  ["M9", 290.960, 169.910],
  ["M9", 290.960, 173.510],
  ["M9", 290.960, 177.110],
  ["M9", 334.160, 42.710],
  ["M9", 334.160, 46.310],
  ["M9", 334.160, 49.910],
  ["M9", 334.160, 53.510],
  ["M9", 334.160, 57.110],
  ["M9", 334.160, 122.710],
  ["M9", 334.160, 126.310],
  ["M9", 334.160, 129.910],
  ["M9", 334.160, 133.510],
  ["M9", 334.160, 137.110],
  ["M9", 366.560, 2.710],
  ["M9", 366.560, 6.310],
  ["M9", 366.560, 9.910],
  ["M9", 366.560, 13.510],
  ["M9", 366.560, 17.110],
  ["M9", 377.360, 2.710],
  ["M9", 377.360, 6.310],
  ["M9", 377.360, 9.910],
  ["M9", 377.360, 13.510],
  ["M9", 377.360, 17.110],
  ["M9", 366.560, 82.710],
  ["M9", 366.560, 86.310],
  ["M9", 366.560, 89.910],
  ["M9", 366.560, 93.510],
  ["M9", 366.560, 97.110],
  ["M9", 377.360, 82.710],
  ["M9", 377.360, 86.310],
  ["M9", 377.360, 89.910],
  ["M9", 377.360, 93.510],
  ["M9", 377.360, 97.110],
  ["M9", 366.560, 162.710],
  ["M9", 366.560, 166.310],
  ["M9", 366.560, 169.910],
  ["M9", 366.560, 173.510],
  ["M9", 366.560, 177.110],
  ["M9", 377.360, 162.710],
  ["M9", 377.360, 166.310],
  ["M9", 377.360, 169.910],
  ["M9", 377.360, 173.510],
  ["M9", 377.360, 177.110],
  ["M9", 409.760, 42.710],
  ["M9", 409.760, 46.310],
  ["M9", 409.760, 49.910],
  ["M9", 409.760, 53.510],
  ["M9", 409.760, 57.110],
  ["M9", 409.760, 122.710],
  ["M9", 409.760, 126.310],
  ["M9", 409.760, 129.910],
  ["M9", 409.760, 133.510],
  ["M9", 409.760, 137.110],
  ["M9", 452.960, 2.710],
  ["M9", 452.960, 6.310],
  ["M9", 452.960, 9.910],
  ["M9", 452.960, 13.510],
  ["M9", 452.960, 17.110],
  ["M9", 452.960, 82.710],
  ["M9", 452.960, 86.310],
  ["M9", 452.960, 89.910],
  ["M9", 452.960, 93.510],
  ["M9", 452.960, 97.110],
  ["M9", 452.960, 162.710],
  ["M9", 452.960, 166.310],
  ["M9", 452.960, 169.910],
  ["M9", 452.960, 173.510],
  ["M9", 452.960, 177.110],
  ["M9", 485.360, 42.710],
  ["M9", 485.360, 46.310],
  ["M9", 485.360, 49.910],
  ["M9", 485.360, 53.510],
  ["M9", 485.360, 57.110],
  ["M9", 496.160, 42.710],
  ["M9", 496.160, 46.310],
  ["M9", 496.160, 49.910],
  ["M9", 496.160, 53.510],
  ["M9", 496.160, 57.110],
  ["M9", 485.360, 122.710],
  ["M9", 485.360, 126.310],
  ["M9", 485.360, 129.910],
  ["M9", 485.360, 133.510],
  ["M9", 485.360, 137.110],
  ["M9", 496.160, 122.710],
  ["M9", 496.160, 126.310],
  ["M9", 496.160, 129.910],
  ["M9", 496.160, 133.510],
  ["M9", 496.160, 137.110],
  ["M9", 528.560, 2.710],
  ["M9", 528.560, 6.310],
  ["M9", 528.560, 9.910],
  ["M9", 528.560, 13.510],
  ["M9", 528.560, 17.110],
  ["M9", 539.360, 2.710],
  ["M9", 539.360, 6.310],
  ["M9", 539.360, 9.910],
  ["M9", 539.360, 13.510],
  ["M9", 539.360, 17.110],
  ["M9", 528.560, 82.710],
  ["M9", 528.560, 86.310],
  ["M9", 528.560, 89.910],
  ["M9", 528.560, 93.510],
  ["M9", 528.560, 97.110],
  ["M9", 539.360, 82.710],
  ["M9", 539.360, 86.310],
  ["M9", 539.360, 89.910],
  ["M9", 539.360, 93.510],
  ["M9", 539.360, 97.110],
  ["M9", 528.560, 162.710],
  ["M9", 528.560, 166.310],
  ["M9", 528.560, 169.910],
  ["M9", 528.560, 173.510],
  ["M9", 528.560, 177.110],
  ["M9", 539.360, 162.710],
  ["M9", 539.360, 166.310],
  ["M9", 539.360, 169.910],
  ["M9", 539.360, 173.510],
  ["M9", 539.360, 177.110],
  ["M9", 571.760, 42.710],
  ["M9", 571.760, 46.310],
  ["M9", 571.760, 49.910],
  ["M9", 571.760, 53.510],
  ["M9", 571.760, 57.110],
  ["M9", 571.760, 122.710],
  ["M9", 571.760, 126.310],
  ["M9", 571.760, 129.910],
  ["M9", 571.760, 133.510],
  ["M9", 571.760, 137.110],
  ["M9", 614.960, 2.710],
  ["M9", 614.960, 6.310],
  ["M9", 614.960, 9.910],
  ["M9", 614.960, 13.510],
  ["M9", 614.960, 17.110],
  ["M9", 614.960, 82.710],
  ["M9", 614.960, 86.310],
  ["M9", 614.960, 89.910],
  ["M9", 614.960, 93.510],
  ["M9", 614.960, 97.110],
  ["M9", 614.960, 162.710],
  ["M9", 614.960, 166.310],
  ["M9", 614.960, 169.910],
  ["M9", 614.960, 173.510],
  ["M9", 614.960, 177.110],
]
