# Bump feed points of the top, written by the top's power grid stage
[power]
sources.VDD = [
  ["M9", 23.560, 18.390],
  ["M9", 23.560, 21.990],
  ["M9", 23.560, 25.590],
  ["M9", 23.560, 29.190],
  ["M9", 23.560, 32.790],
  ["M9", 23.560, 98.390],
  ["M9", 23.560, 101.990],
  ["M9", 23.560, 105.590],
  ["M9", 23.560, 109.190],
  ["M9", 23.560, 112.790],
  ["M9", 55.960, 58.390],
  ["M9", 55.960, 61.990],
  ["M9", 55.960, 65.590],
  ["M9", 55.960, 69.190],
  ["M9", 55.960, 72.790],
  ["M9", 66.760, 58.390],
  ["M9", 66.760, 61.990],
  ["M9", 66.760, 65.590],
  ["M9", 66.760, 69.190],
  ["M9", 66.760, 72.790],
  ["M9", 55.960, 138.390],
  ["M9", 55.960, 141.990],
  ["M9", 55.960, 145.590],
  ["M9", 55.960, 149.190],
  ["M9", 55.960, 152.790],
  ["M9", 66.760, 138.390],
  ["M9", 66.760, 141.990],
  ["M9", 66.760, 145.590],
  ["M9", 66.760, 149.190],
  ["M9", 66.760, 152.790],
  ["M9", 99.160, 18.390],
  ["M9", 99.160, 21.990],
  ["M9", 99.160, 25.590],
  ["M9", 99.160, 29.190],
  ["M9", 99.160, 32.790],
  ["M9", 99.160, 98.390],
  ["M9", 99.160, 101.990],
  ["M9", 99.160, 105.590],
  ["M9", 99.160, 109.190],
  ["M9", 99.160, 112.790],
  ["M9", 142.360, 58.390],
  ["M9", 142.360, 61.990],
  ["M9", 142.360, 65.590],
  ["M9", 142.360, 69.190],
  ["M9", 142.360, 72.790],
  ["M9", 142.360, 138.390],
  ["M9", 142.360, 141.990],
  ["M9", 142.360, 145.590],
  ["M9", 142.360, 149.190],
  ["M9", 142.360, 152.790],
  ["M9", 174.760, 18.390],
  ["M9", 174.760, 21.990],
  ["M9", 174.760, 25.590],
  ["M9", 174.760, 29.190],
  ["M9", 174.760, 32.790],
  ["M9", 185.560, 18.390],
  ["M9", 185.560, 21.990],
  ["M9", 185.560, 25.590],
  ["M9", 185.560, 29.190],
  ["M9", 185.560, 32.790],
  ["M9", 174.760, 98.390],
  ["M9", 174.760, 101.990],
  ["M9", 174.760, 105.590],
  ["M9", 174.760, 109.190],
  ["M9", 174.760, 112.790],
  ["M9", 185.560, 98.390],
  ["M9", 185.560, 101.990],
  ["M9", 185.560, 105.590],
  ["M9", 185.560, 109.190],
  ["M9", 185.560, 112.790],
  ["M9", 217.960, 58.390],
  ["M9", 217.960, 61.990],
  ["M9", 217.960, 65.590],
  ["M9", 217.960, 69.190],
  ["M9", 217.960, 72.790],
  ["M9", 217.960, 138.390],
  ["M9", 217.960, 141.990],
  ["M9", 217.960, 145.590],
  ["M9", 217.960, 149.190],
  ["M9", 217.960, 152.790],
  ["M9", 261.160, 18.390],
  ["M9", 261.160, 21.990],
  ["M9", 261.160, 25.590],
  ["M9", 261.160, 29.190],
  ["M9", 261.160, 32.790],
  ["M9", 261.160, 98.390],
  ["M9", 261.160, 101.990],
  ["M9", 261.160, 105.590],
  ["M9", 261.160, 109.190],
  ["M9", 261.160, 112.790],
  ["M9", 293.560, 58.390],
  ["M9", 293.560, 61.990],
  ["M9", 293.560, 65.590],
  ["M9", 293.560, 69.190],
  ["M9", 293.560, 72.790],
  ["M9", 304.360, 58.390],
  ["M9", 304.360, 61.990],
  ["M9", 304.360, 65.590],
  ["M9", 304.360, 69.190],
  ["M9", 304.360, 72.790],
  ["M9", 293.560, 138.390],
  ["M9", 293.560, 141.990],
  ["M9", 293.560, 145.590],
  ["M9", 293.560, 149.190],
  ["M9", 293.560, 152.790],
  ["M9", 304.360, 138.390],
  ["M9", 304.360, 141.990],
  ["M9", 304.360, 145.590],
  ["M9", 304.360, 149.190],
  ["M9", 304.360, 152.790],
  ["M9", 336.760, 18.390],
  ["M9", 336.760, 21.990],
  ["M9", 336.760, 25.590],
  ["M9", 336.760, 29.190],
  ["M9", 336.760, 32.790],
  ["M9", 336.760, 98.390],
  ["M9", 336.760, 101.990],
  ["M9", 336.760, 105.590],
  ["M9", 336.760, 109.190],
  ["M9", 336.760, 112.790],
  ["M9", 379.960, 58.390],
  ["M9", 379.960, 61.990],
  ["M9", 379.960, 65.590],
  ["M9", 379.960, 69.190],
  ["M9", 379.960, 72.790],
  ["M9", 379.960, 138.390],
  ["M9", 379.960, 141.990],
  ["M9", 379.960, 145.590],
  ["M9", 379.960, 149.190],
  ["M9", 379.960, 152.790],
  ["M9", 423.160, 18.390],
  ["M9", 423.160, 21.990],
  ["M9", 423.160, 25.590],
  ["M9", 423.160, 29.190],
  ["M9", 423.160, 32.790],
  ["M9", 423.160, 98.390],
  ["M9", 423.160, 101.990],
  ["M9", 423.160, 105.590],
  ["M9", 423.160, 109.190],
  ["M9", 423.160, 112.790],
  ["M9", 455.560, 58.390],
  ["M9", 455.560, 61.990],
  ["M9", 455.560, 65.590],
  ["M9", 455.560, 69.190],
  ["M9", 455.560, 72.790],
  ["M9", 466.360, 58.390],
  ["M9", 466.360, 61.990],
  ["M9", 466.360, 65.590],
  ["M9", 466.360, 69.190],
  ["M9", 466.360, 72.790],
  ["M9", 455.560, 138.390],
  ["M9", 455.560, 141.990],
  ["M9", 455.560, 145.590],
  ["M9", 455.560, 149.190],
  ["M9", 455.560, 152.790],
  ["M9", 466.360, 138.390],
  ["M9", 466.360, 141.990],
  ["M9", 466.360, 145.590],
  ["M9", 466.360, 149.190],
  ["M9", 466.360, 152.790],
  ["M9", 498.760, 18.390],
  ["M9", 498.760, 21.990],
  ["M9", 498.760, 25.590],
  ["M9", 498.760, 29.190],
  ["M9", 498.760, 32.790],
  ["M9", 498.760, 98.390],
  ["M9", 498.760, 101.990],
  ["M9", 498.760, 105.590],
  ["M9", 498.760, 109.190],
  ["M9", 498.760, 112.790],
  ["M9", 541.960, 58.390],
  ["M9", 541.960, 61.990],
  ["M9", 541.960, 65.590],
  ["M9", 541.960, 69.190],
  ["M9", 541.960, 72.790],
  ["M9", 541.960, 138.390],
  ["M9", 541.960, 141.990],
  ["M9", 541.960, 145.590],
  ["M9", 541.960, 149.190],
  ["M9", 541.960, 152.790],
  ["M9", 574.360, 18.390],
  ["M9", 574.360, 21.990],
  ["M9", 574.360, 25.590],
  ["M9", 574.360, 29.190],
  ["M9", 574.360, 32.790],
  ["M9", 585.160, 18.390],
  ["M9", 585.160, 21.990],
  ["M9", 585.160, 25.590],
  ["M9", 585.160, 29.190],
  ["M9", 585.160, 32.790],
  ["M9", 574.360, 98.390],
  ["M9", 574.360, 101.990],
  ["M9", 574.360, 105.590],
  ["M9", 574.360, 109.190],
  ["M9", 574.360, 112.790],
  ["M9", 585.160, 98.390],
  ["M9", 585.160, 101.990],
  ["M9", 585.160, 105.590],
  ["M9", 585.160, 109.190],
  ["M9", 585.160, 112.790],
]
sources.VSS = [
  ["M9", 20.960, 58.390],
  ["M9", 20.960, 61.990],
  ["M9", 20.960, 65.590],
  ["M9", 20.960, 69.190],
  ["M9", 20.960, 72.790],
  ["M9", 20.960, 138.390],
  ["M9", 20.960, 141.990],
  ["M9", 20.960, 145.590],
  ["M9", 20.960, 149.190],
  ["M9", 20.960, 152.790],
  ["M9", 53.360, 18.390],
  ["M9", 53.360, 21.990],
  ["M9", 53.360, 25.590],
  ["M9", 53.360, 29.190],
  ["M9", 53.360, 32.790],
  ["M9", 64.160, 18.390],
  ["M9", 64.160, 21.990],
  ["M9", 64.160, 25.590],
  ["M9", 64.160, 29.190],
  ["M9", 64.160, 32.790],
  ["M9", 53.360, 98.390],
  ["M9", 53.360, 101.990],
  ["M9", 53.360, 105.590],
  ["M9", 53.360, 109.190],
  ["M9", 53.360, 112.790],
  ["M9", 64.160, 98.390],
  ["M9", 64.160, 101.990],
  ["M9", 64.160, 105.590],
  ["M9", 64.160, 109.190],
  ["M9", 64.160, 112.790],
  ["M9", 107.360, 58.390],
  ["M9", 107.360, 61.990],
  ["M9", 107.360, 65.590],
  ["M9", 107.360, 69.190],
  ["M9", 107.360, 72.790],
  ["M9", 96.560, 58.390],
  ["M9", 96.560, 61.990],
  ["M9", 96.560, 65.590],
  ["M9", 96.560, 69.190],
  ["M9", 96.560, 72.790],
  ["M9", 107.360, 138.390],
  ["M9", 107.360, 141.990],
  ["M9", 107.360, 145.590],
  ["M9", 107.360, 149.190],
  ["M9", 107.360, 152.790],
  ["M9", 96.560, 138.390],
  ["M9", 96.560, 141.990],
  ["M9", 96.560, 145.590],
  ["M9", 96.560, 149.190],
  ["M9", 96.560, 152.790],
  ["M9", 139.760, 18.390],
  ["M9", 139.760, 21.990],
  ["M9", 139.760, 25.590],
  ["M9", 139.760, 29.190],
  ["M9", 139.760, 32.790],
  ["M9", 139.760, 98.390],
  ["M9", 139.760, 101.990],
  ["M9", 139.760, 105.590],
  ["M9", 139.760, 109.190],
  ["M9", 139.760, 112.790],
  ["M9", 182.960, 58.390],
  ["M9", 182.960, 61.990],
  ["M9", 182.960, 65.590],
  ["M9", 182.960, 69.190],
  ["M9", 182.960, 72.790],
  ["M9", 182.960, 138.390],
  ["M9", 182.960, 141.990],
  ["M9", 182.960, 145.590],
  ["M9", 182.960, 149.190],
  ["M9", 182.960, 152.790],
  ["M9", 215.360, 18.390],
  ["M9", 215.360, 21.990],
  ["M9", 215.360, 25.590],
  ["M9", 215.360, 29.190],
  ["M9", 215.360, 32.790],
  ["M9", 226.160, 18.390],
  ["M9", 226.160, 21.990],
  ["M9", 226.160, 25.590],
  ["M9", 226.160, 29.190],
  ["M9", 226.160, 32.790],
  ["M9", 215.360, 98.390],
  ["M9", 215.360, 101.990],
  ["M9", 215.360, 105.590],
  ["M9", 215.360, 109.190],
  ["M9", 215.360, 112.790],
  ["M9", 226.160, 98.390],
  ["M9", 226.160, 101.990],
  ["M9", 226.160, 105.590],
  ["M9", 226.160, 109.190],
  ["M9", 226.160, 112.790],
  ["M9", 258.560, 58.390],
  ["M9", 258.560, 61.990],
  ["M9", 258.560, 65.590],
  ["M9", 258.560, 69.190],
  ["M9", 258.560, 72.790],
  ["M9", 258.560, 138.390],
  ["M9", 258.560, 141.990],
  ["M9", 258.560, 145.590],
  ["M9", 258.560, 149.190],
  ["M9", 258.560, 152.790],
  ["M9", 301.760, 18.390],
  ["M9", 301.760, 21.990],
  ["M9", 301.760, 25.590],
  ["M9", 301.760, 29.190],
  ["M9", 301.760, 32.790],
  ["M9", 301.760, 98.390],
  ["M9", 301.760, 101.990],
  ["M9", 301.760, 105.590],
  ["M9", 301.760, 109.190],
  ["M9", 301.760, 112.790],
  ["M9", 334.160, 58.390],
  ["M9", 334.160, 61.990],
  ["M9", 334.160, 65.590],
  ["M9", 334.160, 69.190],
  ["M9", 334.160, 72.790],
  ["M9", 344.960, 58.390],
  ["M9", 344.960, 61.990],
  ["M9", 344.960, 65.590],
  ["M9", 344.960, 69.190],
  ["M9", 344.960, 72.790],
  ["M9", 334.160, 138.390],
  ["M9", 334.160, 141.990],
  ["M9", 334.160, 145.590],
  ["M9", 334.160, 149.190],
  ["M9", 334.160, 152.790],
  ["M9", 344.960, 138.390],
  ["M9", 344.960, 141.990],
  ["M9", 344.960, 145.590],
  ["M9", 344.960, 149.190],
  ["M9", 344.960, 152.790],
  ["M9", 377.360, 18.390],
  ["M9", 377.360, 21.990],
  ["M9", 377.360, 25.590],
  ["M9", 377.360, 29.190],
  ["M9", 377.360, 32.790],
  ["M9", 377.360, 98.390],
  ["M9", 377.360, 101.990],
  ["M9", 377.360, 105.590],
  ["M9", 377.360, 109.190],
  ["M9", 377.360, 112.790],
  ["M9", 420.560, 58.390],
  ["M9", 420.560, 61.990],
  ["M9", 420.560, 65.590],
  ["M9", 420.560, 69.190],
  ["M9", 420.560, 72.790],
  ["M9", 420.560, 138.390],
  ["M9", 420.560, 141.990],
  ["M9", 420.560, 145.590],
  ["M9", 420.560, 149.190],
  ["M9", 420.560, 152.790],
  ["M9", 463.760, 18.390],
  ["M9", 463.760, 21.990],
  ["M9", 463.760, 25.590],
  ["M9", 463.760, 29.190],
  ["M9", 463.760, 32.790],
  ["M9", 463.760, 98.390],
  ["M9", 463.760, 101.990],
  ["M9", 463.760, 105.590],
  ["M9", 463.760, 109.190],
  ["M9", 463.760, 112.790],
  ["M9", 496.160, 58.390],
  ["M9", 496.160, 61.990],
  ["M9", 496.160, 65.590],
  ["M9", 496.160, 69.190],
  ["M9", 496.160, 72.790],
  ["M9", 506.960, 58.390],
  ["M9", 506.960, 61.990],
  ["M9", 506.960, 65.590],
  ["M9", 506.960, 69.190],
  ["M9", 506.960, 72.790],
  ["M9", 496.160, 138.390],
  ["M9", 496.160, 141.990],
  ["M9", 496.160, 145.590],
  ["M9", 496.160, 149.190],
  ["M9", 496.160, 152.790],
  ["M9", 506.960, 138.390],
  ["M9", 506.960, 141.990],
  ["M9", 506.960, 145.590],
  ["M9", 506.960, 149.190],
  ["M9", 506.960, 152.790],
  ["M9", 539.360, 18.390],
  ["M9", 539.360, 21.990],
  ["M9", 539.360, 25.590],
  ["M9", 539.360, 29.190],
  ["M9", 539.360, 32.790],
  ["M9", 539.360, 98.390],
  ["M9", 539.360, 101.990],
  ["M9", 539.360, 105.590],
  ["M9", 539.360, 109.190],
  ["M9", 539.360, 112.790],
  ["M9", 582.560, 58.390],
  ["M9", 582.560, 61.990],
  ["M9", 582.560, 65.590],
  ["M9", 582.560, 69.190],
  ["M9", 582.560, 72.790],
  ["M9", 582.560, 138.390],
  ["M9", 582.560, 141.990],
  ["M9", 582.560, 145.590],
  ["M9", 582.560, 149.190],
  ["M9", 582.560, 152.790],
]
