# Currant-MSU sign-off settings of the fast grade
# This configuration runs in a checkout of commit 5907234, the last whose RTL is release 1.0's
# and whose make builds this layout; the present tree builds none of its files.
# The grade runs at 833 ps on a grid of its own.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
# Feed points where the chip's M8 lands on the block's M7 straps. The chip grid is taken as one
# VDD and one VSS stripe on M8 every 40 um, 20 um apart. The rows stand at the worst of the
# offsets that make ir-offsets tried (24 um): VDD at y = 4, 44, 84 and 124 um and VSS at y = 24,
# 64, 104 and 144 um, crossing every M7 strap of their net. scripts/ir_offsets.py --write-offset
# writes these lists from the final DEF.
sources.VDD = [
    ["M7", 3.832, 4.0], ["M7", 6.232, 4.0], ["M7", 8.632, 4.0], ["M7", 11.032, 4.0], ["M7", 13.432, 4.0],
    ["M7", 15.832, 4.0], ["M7", 18.232, 4.0], ["M7", 20.632, 4.0], ["M7", 23.032, 4.0], ["M7", 25.432, 4.0],
    ["M7", 27.832, 4.0], ["M7", 30.232, 4.0], ["M7", 32.632, 4.0], ["M7", 35.032, 4.0], ["M7", 37.432, 4.0],
    ["M7", 39.832, 4.0], ["M7", 42.232, 4.0], ["M7", 44.632, 4.0], ["M7", 47.032, 4.0], ["M7", 49.432, 4.0],
    ["M7", 51.832, 4.0], ["M7", 54.232, 4.0], ["M7", 56.632, 4.0], ["M7", 59.032, 4.0], ["M7", 61.432, 4.0],
    ["M7", 63.832, 4.0], ["M7", 66.232, 4.0], ["M7", 68.632, 4.0], ["M7", 71.032, 4.0], ["M7", 73.432, 4.0],
    ["M7", 75.832, 4.0], ["M7", 78.232, 4.0], ["M7", 80.632, 4.0], ["M7", 83.032, 4.0], ["M7", 85.432, 4.0],
    ["M7", 87.832, 4.0], ["M7", 90.232, 4.0], ["M7", 92.632, 4.0], ["M7", 95.032, 4.0], ["M7", 97.432, 4.0],
    ["M7", 99.832, 4.0], ["M7", 102.232, 4.0], ["M7", 104.632, 4.0], ["M7", 107.032, 4.0], ["M7", 109.432, 4.0],
    ["M7", 111.832, 4.0], ["M7", 114.232, 4.0], ["M7", 116.632, 4.0], ["M7", 119.032, 4.0], ["M7", 121.432, 4.0],
    ["M7", 123.832, 4.0], ["M7", 126.232, 4.0], ["M7", 128.632, 4.0], ["M7", 131.032, 4.0], ["M7", 133.432, 4.0],
    ["M7", 135.832, 4.0], ["M7", 138.232, 4.0], ["M7", 140.632, 4.0], ["M7", 143.032, 4.0], ["M7", 145.432, 4.0],
    ["M7", 147.832, 4.0], ["M7", 150.232, 4.0], ["M7", 152.632, 4.0], ["M7", 155.032, 4.0], ["M7", 157.432, 4.0],
    ["M7", 159.832, 4.0], ["M7", 162.232, 4.0], ["M7", 164.632, 4.0], ["M7", 167.032, 4.0], ["M7", 169.432, 4.0],
    ["M7", 171.832, 4.0], ["M7", 174.232, 4.0], ["M7", 176.632, 4.0], ["M7", 179.032, 4.0], ["M7", 181.432, 4.0],
    ["M7", 183.832, 4.0], ["M7", 186.232, 4.0], ["M7", 188.632, 4.0], ["M7", 191.032, 4.0], ["M7", 193.432, 4.0],
    ["M7", 195.832, 4.0], ["M7", 198.232, 4.0], ["M7", 200.632, 4.0], ["M7", 203.032, 4.0], ["M7", 205.432, 4.0],
    ["M7", 207.832, 4.0], ["M7", 210.232, 4.0], ["M7", 212.632, 4.0], ["M7", 215.032, 4.0], ["M7", 217.432, 4.0],
    ["M7", 219.832, 4.0], ["M7", 222.232, 4.0], ["M7", 224.632, 4.0], ["M7", 227.032, 4.0], ["M7", 229.432, 4.0],
    ["M7", 231.832, 4.0], ["M7", 234.232, 4.0], ["M7", 236.632, 4.0], ["M7", 239.032, 4.0], ["M7", 241.432, 4.0],
    ["M7", 243.832, 4.0], ["M7", 246.232, 4.0], ["M7", 3.832, 44.0], ["M7", 6.232, 44.0], ["M7", 8.632, 44.0],
    ["M7", 11.032, 44.0], ["M7", 13.432, 44.0], ["M7", 15.832, 44.0], ["M7", 18.232, 44.0], ["M7", 20.632, 44.0],
    ["M7", 23.032, 44.0], ["M7", 25.432, 44.0], ["M7", 27.832, 44.0], ["M7", 30.232, 44.0], ["M7", 32.632, 44.0],
    ["M7", 35.032, 44.0], ["M7", 37.432, 44.0], ["M7", 39.832, 44.0], ["M7", 42.232, 44.0], ["M7", 44.632, 44.0],
    ["M7", 47.032, 44.0], ["M7", 49.432, 44.0], ["M7", 51.832, 44.0], ["M7", 54.232, 44.0], ["M7", 56.632, 44.0],
    ["M7", 59.032, 44.0], ["M7", 61.432, 44.0], ["M7", 63.832, 44.0], ["M7", 66.232, 44.0], ["M7", 68.632, 44.0],
    ["M7", 71.032, 44.0], ["M7", 73.432, 44.0], ["M7", 75.832, 44.0], ["M7", 78.232, 44.0], ["M7", 80.632, 44.0],
    ["M7", 83.032, 44.0], ["M7", 85.432, 44.0], ["M7", 87.832, 44.0], ["M7", 90.232, 44.0], ["M7", 92.632, 44.0],
    ["M7", 95.032, 44.0], ["M7", 97.432, 44.0], ["M7", 99.832, 44.0], ["M7", 102.232, 44.0], ["M7", 104.632, 44.0],
    ["M7", 107.032, 44.0], ["M7", 109.432, 44.0], ["M7", 111.832, 44.0], ["M7", 114.232, 44.0], ["M7", 116.632, 44.0],
    ["M7", 119.032, 44.0], ["M7", 121.432, 44.0], ["M7", 123.832, 44.0], ["M7", 126.232, 44.0], ["M7", 128.632, 44.0],
    ["M7", 131.032, 44.0], ["M7", 133.432, 44.0], ["M7", 135.832, 44.0], ["M7", 138.232, 44.0], ["M7", 140.632, 44.0],
    ["M7", 143.032, 44.0], ["M7", 145.432, 44.0], ["M7", 147.832, 44.0], ["M7", 150.232, 44.0], ["M7", 152.632, 44.0],
    ["M7", 155.032, 44.0], ["M7", 157.432, 44.0], ["M7", 159.832, 44.0], ["M7", 162.232, 44.0], ["M7", 164.632, 44.0],
    ["M7", 167.032, 44.0], ["M7", 169.432, 44.0], ["M7", 171.832, 44.0], ["M7", 174.232, 44.0], ["M7", 176.632, 44.0],
    ["M7", 179.032, 44.0], ["M7", 181.432, 44.0], ["M7", 183.832, 44.0], ["M7", 186.232, 44.0], ["M7", 188.632, 44.0],
    ["M7", 191.032, 44.0], ["M7", 193.432, 44.0], ["M7", 195.832, 44.0], ["M7", 198.232, 44.0], ["M7", 200.632, 44.0],
    ["M7", 203.032, 44.0], ["M7", 205.432, 44.0], ["M7", 207.832, 44.0], ["M7", 210.232, 44.0], ["M7", 212.632, 44.0],
    ["M7", 215.032, 44.0], ["M7", 217.432, 44.0], ["M7", 219.832, 44.0], ["M7", 222.232, 44.0], ["M7", 224.632, 44.0],
    ["M7", 227.032, 44.0], ["M7", 229.432, 44.0], ["M7", 231.832, 44.0], ["M7", 234.232, 44.0], ["M7", 236.632, 44.0],
    ["M7", 239.032, 44.0], ["M7", 241.432, 44.0], ["M7", 243.832, 44.0], ["M7", 246.232, 44.0], ["M7", 3.832, 84.0],
    ["M7", 6.232, 84.0], ["M7", 8.632, 84.0], ["M7", 11.032, 84.0], ["M7", 13.432, 84.0], ["M7", 15.832, 84.0],
    ["M7", 18.232, 84.0], ["M7", 20.632, 84.0], ["M7", 23.032, 84.0], ["M7", 25.432, 84.0], ["M7", 27.832, 84.0],
    ["M7", 30.232, 84.0], ["M7", 32.632, 84.0], ["M7", 35.032, 84.0], ["M7", 37.432, 84.0], ["M7", 39.832, 84.0],
    ["M7", 42.232, 84.0], ["M7", 44.632, 84.0], ["M7", 47.032, 84.0], ["M7", 49.432, 84.0], ["M7", 51.832, 84.0],
    ["M7", 54.232, 84.0], ["M7", 56.632, 84.0], ["M7", 59.032, 84.0], ["M7", 61.432, 84.0], ["M7", 63.832, 84.0],
    ["M7", 66.232, 84.0], ["M7", 68.632, 84.0], ["M7", 71.032, 84.0], ["M7", 73.432, 84.0], ["M7", 75.832, 84.0],
    ["M7", 78.232, 84.0], ["M7", 80.632, 84.0], ["M7", 83.032, 84.0], ["M7", 85.432, 84.0], ["M7", 87.832, 84.0],
    ["M7", 90.232, 84.0], ["M7", 92.632, 84.0], ["M7", 95.032, 84.0], ["M7", 97.432, 84.0], ["M7", 99.832, 84.0],
    ["M7", 102.232, 84.0], ["M7", 104.632, 84.0], ["M7", 107.032, 84.0], ["M7", 109.432, 84.0], ["M7", 111.832, 84.0],
    ["M7", 114.232, 84.0], ["M7", 116.632, 84.0], ["M7", 119.032, 84.0], ["M7", 121.432, 84.0], ["M7", 123.832, 84.0],
    ["M7", 126.232, 84.0], ["M7", 128.632, 84.0], ["M7", 131.032, 84.0], ["M7", 133.432, 84.0], ["M7", 135.832, 84.0],
    ["M7", 138.232, 84.0], ["M7", 140.632, 84.0], ["M7", 143.032, 84.0], ["M7", 145.432, 84.0], ["M7", 147.832, 84.0],
    ["M7", 150.232, 84.0], ["M7", 152.632, 84.0], ["M7", 155.032, 84.0], ["M7", 157.432, 84.0], ["M7", 159.832, 84.0],
    ["M7", 162.232, 84.0], ["M7", 164.632, 84.0], ["M7", 167.032, 84.0], ["M7", 169.432, 84.0], ["M7", 171.832, 84.0],
    ["M7", 174.232, 84.0], ["M7", 176.632, 84.0], ["M7", 179.032, 84.0], ["M7", 181.432, 84.0], ["M7", 183.832, 84.0],
    ["M7", 186.232, 84.0], ["M7", 188.632, 84.0], ["M7", 191.032, 84.0], ["M7", 193.432, 84.0], ["M7", 195.832, 84.0],
    ["M7", 198.232, 84.0], ["M7", 200.632, 84.0], ["M7", 203.032, 84.0], ["M7", 205.432, 84.0], ["M7", 207.832, 84.0],
    ["M7", 210.232, 84.0], ["M7", 212.632, 84.0], ["M7", 215.032, 84.0], ["M7", 217.432, 84.0], ["M7", 219.832, 84.0],
    ["M7", 222.232, 84.0], ["M7", 224.632, 84.0], ["M7", 227.032, 84.0], ["M7", 229.432, 84.0], ["M7", 231.832, 84.0],
    ["M7", 234.232, 84.0], ["M7", 236.632, 84.0], ["M7", 239.032, 84.0], ["M7", 241.432, 84.0], ["M7", 243.832, 84.0],
    ["M7", 246.232, 84.0], ["M7", 3.832, 124.0], ["M7", 6.232, 124.0], ["M7", 8.632, 124.0], ["M7", 11.032, 124.0],
    ["M7", 13.432, 124.0], ["M7", 15.832, 124.0], ["M7", 18.232, 124.0], ["M7", 20.632, 124.0], ["M7", 23.032, 124.0],
    ["M7", 25.432, 124.0], ["M7", 27.832, 124.0], ["M7", 30.232, 124.0], ["M7", 32.632, 124.0], ["M7", 35.032, 124.0],
    ["M7", 37.432, 124.0], ["M7", 39.832, 124.0], ["M7", 42.232, 124.0], ["M7", 44.632, 124.0], ["M7", 47.032, 124.0],
    ["M7", 49.432, 124.0], ["M7", 51.832, 124.0], ["M7", 54.232, 124.0], ["M7", 56.632, 124.0], ["M7", 59.032, 124.0],
    ["M7", 61.432, 124.0], ["M7", 63.832, 124.0], ["M7", 66.232, 124.0], ["M7", 68.632, 124.0], ["M7", 71.032, 124.0],
    ["M7", 73.432, 124.0], ["M7", 75.832, 124.0], ["M7", 78.232, 124.0], ["M7", 80.632, 124.0], ["M7", 83.032, 124.0],
    ["M7", 85.432, 124.0], ["M7", 87.832, 124.0], ["M7", 90.232, 124.0], ["M7", 92.632, 124.0], ["M7", 95.032, 124.0],
    ["M7", 97.432, 124.0], ["M7", 99.832, 124.0], ["M7", 102.232, 124.0], ["M7", 104.632, 124.0], ["M7", 107.032, 124.0],
    ["M7", 109.432, 124.0], ["M7", 111.832, 124.0], ["M7", 114.232, 124.0], ["M7", 116.632, 124.0], ["M7", 119.032, 124.0],
    ["M7", 121.432, 124.0], ["M7", 123.832, 124.0], ["M7", 126.232, 124.0], ["M7", 128.632, 124.0], ["M7", 131.032, 124.0],
    ["M7", 133.432, 124.0], ["M7", 135.832, 124.0], ["M7", 138.232, 124.0], ["M7", 140.632, 124.0], ["M7", 143.032, 124.0],
    ["M7", 145.432, 124.0], ["M7", 147.832, 124.0], ["M7", 150.232, 124.0], ["M7", 152.632, 124.0], ["M7", 155.032, 124.0],
    ["M7", 157.432, 124.0], ["M7", 159.832, 124.0], ["M7", 162.232, 124.0], ["M7", 164.632, 124.0], ["M7", 167.032, 124.0],
    ["M7", 169.432, 124.0], ["M7", 171.832, 124.0], ["M7", 174.232, 124.0], ["M7", 176.632, 124.0], ["M7", 179.032, 124.0],
    ["M7", 181.432, 124.0], ["M7", 183.832, 124.0], ["M7", 186.232, 124.0], ["M7", 188.632, 124.0], ["M7", 191.032, 124.0],
    ["M7", 193.432, 124.0], ["M7", 195.832, 124.0], ["M7", 198.232, 124.0], ["M7", 200.632, 124.0], ["M7", 203.032, 124.0],
    ["M7", 205.432, 124.0], ["M7", 207.832, 124.0], ["M7", 210.232, 124.0], ["M7", 212.632, 124.0], ["M7", 215.032, 124.0],
    ["M7", 217.432, 124.0], ["M7", 219.832, 124.0], ["M7", 222.232, 124.0], ["M7", 224.632, 124.0], ["M7", 227.032, 124.0],
    ["M7", 229.432, 124.0], ["M7", 231.832, 124.0], ["M7", 234.232, 124.0], ["M7", 236.632, 124.0], ["M7", 239.032, 124.0],
    ["M7", 241.432, 124.0], ["M7", 243.832, 124.0], ["M7", 246.232, 124.0],
]
sources.VSS = [
    ["M7", 3.160, 24.0], ["M7", 5.560, 24.0], ["M7", 7.960, 24.0], ["M7", 10.360, 24.0], ["M7", 12.760, 24.0],
    ["M7", 15.160, 24.0], ["M7", 17.560, 24.0], ["M7", 19.960, 24.0], ["M7", 22.360, 24.0], ["M7", 24.760, 24.0],
    ["M7", 27.160, 24.0], ["M7", 29.560, 24.0], ["M7", 31.960, 24.0], ["M7", 34.360, 24.0], ["M7", 36.760, 24.0],
    ["M7", 39.160, 24.0], ["M7", 41.560, 24.0], ["M7", 43.960, 24.0], ["M7", 46.360, 24.0], ["M7", 48.760, 24.0],
    ["M7", 51.160, 24.0], ["M7", 53.560, 24.0], ["M7", 55.960, 24.0], ["M7", 58.360, 24.0], ["M7", 60.760, 24.0],
    ["M7", 63.160, 24.0], ["M7", 65.560, 24.0], ["M7", 67.960, 24.0], ["M7", 70.360, 24.0], ["M7", 72.760, 24.0],
    ["M7", 75.160, 24.0], ["M7", 77.560, 24.0], ["M7", 79.960, 24.0], ["M7", 82.360, 24.0], ["M7", 84.760, 24.0],
    ["M7", 87.160, 24.0], ["M7", 89.560, 24.0], ["M7", 91.960, 24.0], ["M7", 94.360, 24.0], ["M7", 96.760, 24.0],
    ["M7", 99.160, 24.0], ["M7", 101.560, 24.0], ["M7", 103.960, 24.0], ["M7", 106.360, 24.0], ["M7", 108.760, 24.0],
    ["M7", 111.160, 24.0], ["M7", 113.560, 24.0], ["M7", 115.960, 24.0], ["M7", 118.360, 24.0], ["M7", 120.760, 24.0],
    ["M7", 123.160, 24.0], ["M7", 125.560, 24.0], ["M7", 127.960, 24.0], ["M7", 130.360, 24.0], ["M7", 132.760, 24.0],
    ["M7", 135.160, 24.0], ["M7", 137.560, 24.0], ["M7", 139.960, 24.0], ["M7", 142.360, 24.0], ["M7", 144.760, 24.0],
    ["M7", 147.160, 24.0], ["M7", 149.560, 24.0], ["M7", 151.960, 24.0], ["M7", 154.360, 24.0], ["M7", 156.760, 24.0],
    ["M7", 159.160, 24.0], ["M7", 161.560, 24.0], ["M7", 163.960, 24.0], ["M7", 166.360, 24.0], ["M7", 168.760, 24.0],
    ["M7", 171.160, 24.0], ["M7", 173.560, 24.0], ["M7", 175.960, 24.0], ["M7", 178.360, 24.0], ["M7", 180.760, 24.0],
    ["M7", 183.160, 24.0], ["M7", 185.560, 24.0], ["M7", 187.960, 24.0], ["M7", 190.360, 24.0], ["M7", 192.760, 24.0],
    ["M7", 195.160, 24.0], ["M7", 197.560, 24.0], ["M7", 199.960, 24.0], ["M7", 202.360, 24.0], ["M7", 204.760, 24.0],
    ["M7", 207.160, 24.0], ["M7", 209.560, 24.0], ["M7", 211.960, 24.0], ["M7", 214.360, 24.0], ["M7", 216.760, 24.0],
    ["M7", 219.160, 24.0], ["M7", 221.560, 24.0], ["M7", 223.960, 24.0], ["M7", 226.360, 24.0], ["M7", 228.760, 24.0],
    ["M7", 231.160, 24.0], ["M7", 233.560, 24.0], ["M7", 235.960, 24.0], ["M7", 238.360, 24.0], ["M7", 240.760, 24.0],
    ["M7", 243.160, 24.0], ["M7", 245.560, 24.0], ["M7", 3.160, 64.0], ["M7", 5.560, 64.0], ["M7", 7.960, 64.0],
    ["M7", 10.360, 64.0], ["M7", 12.760, 64.0], ["M7", 15.160, 64.0], ["M7", 17.560, 64.0], ["M7", 19.960, 64.0],
    ["M7", 22.360, 64.0], ["M7", 24.760, 64.0], ["M7", 27.160, 64.0], ["M7", 29.560, 64.0], ["M7", 31.960, 64.0],
    ["M7", 34.360, 64.0], ["M7", 36.760, 64.0], ["M7", 39.160, 64.0], ["M7", 41.560, 64.0], ["M7", 43.960, 64.0],
    ["M7", 46.360, 64.0], ["M7", 48.760, 64.0], ["M7", 51.160, 64.0], ["M7", 53.560, 64.0], ["M7", 55.960, 64.0],
    ["M7", 58.360, 64.0], ["M7", 60.760, 64.0], ["M7", 63.160, 64.0], ["M7", 65.560, 64.0], ["M7", 67.960, 64.0],
    ["M7", 70.360, 64.0], ["M7", 72.760, 64.0], ["M7", 75.160, 64.0], ["M7", 77.560, 64.0], ["M7", 79.960, 64.0],
    ["M7", 82.360, 64.0], ["M7", 84.760, 64.0], ["M7", 87.160, 64.0], ["M7", 89.560, 64.0], ["M7", 91.960, 64.0],
    ["M7", 94.360, 64.0], ["M7", 96.760, 64.0], ["M7", 99.160, 64.0], ["M7", 101.560, 64.0], ["M7", 103.960, 64.0],
    ["M7", 106.360, 64.0], ["M7", 108.760, 64.0], ["M7", 111.160, 64.0], ["M7", 113.560, 64.0], ["M7", 115.960, 64.0],
    ["M7", 118.360, 64.0], ["M7", 120.760, 64.0], ["M7", 123.160, 64.0], ["M7", 125.560, 64.0], ["M7", 127.960, 64.0],
    ["M7", 130.360, 64.0], ["M7", 132.760, 64.0], ["M7", 135.160, 64.0], ["M7", 137.560, 64.0], ["M7", 139.960, 64.0],
    ["M7", 142.360, 64.0], ["M7", 144.760, 64.0], ["M7", 147.160, 64.0], ["M7", 149.560, 64.0], ["M7", 151.960, 64.0],
    ["M7", 154.360, 64.0], ["M7", 156.760, 64.0], ["M7", 159.160, 64.0], ["M7", 161.560, 64.0], ["M7", 163.960, 64.0],
    ["M7", 166.360, 64.0], ["M7", 168.760, 64.0], ["M7", 171.160, 64.0], ["M7", 173.560, 64.0], ["M7", 175.960, 64.0],
    ["M7", 178.360, 64.0], ["M7", 180.760, 64.0], ["M7", 183.160, 64.0], ["M7", 185.560, 64.0], ["M7", 187.960, 64.0],
    ["M7", 190.360, 64.0], ["M7", 192.760, 64.0], ["M7", 195.160, 64.0], ["M7", 197.560, 64.0], ["M7", 199.960, 64.0],
    ["M7", 202.360, 64.0], ["M7", 204.760, 64.0], ["M7", 207.160, 64.0], ["M7", 209.560, 64.0], ["M7", 211.960, 64.0],
    ["M7", 214.360, 64.0], ["M7", 216.760, 64.0], ["M7", 219.160, 64.0], ["M7", 221.560, 64.0], ["M7", 223.960, 64.0],
    ["M7", 226.360, 64.0], ["M7", 228.760, 64.0], ["M7", 231.160, 64.0], ["M7", 233.560, 64.0], ["M7", 235.960, 64.0],
    ["M7", 238.360, 64.0], ["M7", 240.760, 64.0], ["M7", 243.160, 64.0], ["M7", 245.560, 64.0], ["M7", 3.160, 104.0],
    ["M7", 5.560, 104.0], ["M7", 7.960, 104.0], ["M7", 10.360, 104.0], ["M7", 12.760, 104.0], ["M7", 15.160, 104.0],
    ["M7", 17.560, 104.0], ["M7", 19.960, 104.0], ["M7", 22.360, 104.0], ["M7", 24.760, 104.0], ["M7", 27.160, 104.0],
    ["M7", 29.560, 104.0], ["M7", 31.960, 104.0], ["M7", 34.360, 104.0], ["M7", 36.760, 104.0], ["M7", 39.160, 104.0],
    ["M7", 41.560, 104.0], ["M7", 43.960, 104.0], ["M7", 46.360, 104.0], ["M7", 48.760, 104.0], ["M7", 51.160, 104.0],
    ["M7", 53.560, 104.0], ["M7", 55.960, 104.0], ["M7", 58.360, 104.0], ["M7", 60.760, 104.0], ["M7", 63.160, 104.0],
    ["M7", 65.560, 104.0], ["M7", 67.960, 104.0], ["M7", 70.360, 104.0], ["M7", 72.760, 104.0], ["M7", 75.160, 104.0],
    ["M7", 77.560, 104.0], ["M7", 79.960, 104.0], ["M7", 82.360, 104.0], ["M7", 84.760, 104.0], ["M7", 87.160, 104.0],
    ["M7", 89.560, 104.0], ["M7", 91.960, 104.0], ["M7", 94.360, 104.0], ["M7", 96.760, 104.0], ["M7", 99.160, 104.0],
    ["M7", 101.560, 104.0], ["M7", 103.960, 104.0], ["M7", 106.360, 104.0], ["M7", 108.760, 104.0], ["M7", 111.160, 104.0],
    ["M7", 113.560, 104.0], ["M7", 115.960, 104.0], ["M7", 118.360, 104.0], ["M7", 120.760, 104.0], ["M7", 123.160, 104.0],
    ["M7", 125.560, 104.0], ["M7", 127.960, 104.0], ["M7", 130.360, 104.0], ["M7", 132.760, 104.0], ["M7", 135.160, 104.0],
    ["M7", 137.560, 104.0], ["M7", 139.960, 104.0], ["M7", 142.360, 104.0], ["M7", 144.760, 104.0], ["M7", 147.160, 104.0],
    ["M7", 149.560, 104.0], ["M7", 151.960, 104.0], ["M7", 154.360, 104.0], ["M7", 156.760, 104.0], ["M7", 159.160, 104.0],
    ["M7", 161.560, 104.0], ["M7", 163.960, 104.0], ["M7", 166.360, 104.0], ["M7", 168.760, 104.0], ["M7", 171.160, 104.0],
    ["M7", 173.560, 104.0], ["M7", 175.960, 104.0], ["M7", 178.360, 104.0], ["M7", 180.760, 104.0], ["M7", 183.160, 104.0],
    ["M7", 185.560, 104.0], ["M7", 187.960, 104.0], ["M7", 190.360, 104.0], ["M7", 192.760, 104.0], ["M7", 195.160, 104.0],
    ["M7", 197.560, 104.0], ["M7", 199.960, 104.0], ["M7", 202.360, 104.0], ["M7", 204.760, 104.0], ["M7", 207.160, 104.0],
    ["M7", 209.560, 104.0], ["M7", 211.960, 104.0], ["M7", 214.360, 104.0], ["M7", 216.760, 104.0], ["M7", 219.160, 104.0],
    ["M7", 221.560, 104.0], ["M7", 223.960, 104.0], ["M7", 226.360, 104.0], ["M7", 228.760, 104.0], ["M7", 231.160, 104.0],
    ["M7", 233.560, 104.0], ["M7", 235.960, 104.0], ["M7", 238.360, 104.0], ["M7", 240.760, 104.0], ["M7", 243.160, 104.0],
    ["M7", 245.560, 104.0], ["M7", 3.160, 144.0], ["M7", 5.560, 144.0], ["M7", 7.960, 144.0], ["M7", 10.360, 144.0],
    ["M7", 12.760, 144.0], ["M7", 15.160, 144.0], ["M7", 17.560, 144.0], ["M7", 19.960, 144.0], ["M7", 22.360, 144.0],
    ["M7", 24.760, 144.0], ["M7", 27.160, 144.0], ["M7", 29.560, 144.0], ["M7", 31.960, 144.0], ["M7", 34.360, 144.0],
    ["M7", 36.760, 144.0], ["M7", 39.160, 144.0], ["M7", 41.560, 144.0], ["M7", 43.960, 144.0], ["M7", 46.360, 144.0],
    ["M7", 48.760, 144.0], ["M7", 51.160, 144.0], ["M7", 53.560, 144.0], ["M7", 55.960, 144.0], ["M7", 58.360, 144.0],
    ["M7", 60.760, 144.0], ["M7", 63.160, 144.0], ["M7", 65.560, 144.0], ["M7", 67.960, 144.0], ["M7", 70.360, 144.0],
    ["M7", 72.760, 144.0], ["M7", 75.160, 144.0], ["M7", 77.560, 144.0], ["M7", 79.960, 144.0], ["M7", 82.360, 144.0],
    ["M7", 84.760, 144.0], ["M7", 87.160, 144.0], ["M7", 89.560, 144.0], ["M7", 91.960, 144.0], ["M7", 94.360, 144.0],
    ["M7", 96.760, 144.0], ["M7", 99.160, 144.0], ["M7", 101.560, 144.0], ["M7", 103.960, 144.0], ["M7", 106.360, 144.0],
    ["M7", 108.760, 144.0], ["M7", 111.160, 144.0], ["M7", 113.560, 144.0], ["M7", 115.960, 144.0], ["M7", 118.360, 144.0],
    ["M7", 120.760, 144.0], ["M7", 123.160, 144.0], ["M7", 125.560, 144.0], ["M7", 127.960, 144.0], ["M7", 130.360, 144.0],
    ["M7", 132.760, 144.0], ["M7", 135.160, 144.0], ["M7", 137.560, 144.0], ["M7", 139.960, 144.0], ["M7", 142.360, 144.0],
    ["M7", 144.760, 144.0], ["M7", 147.160, 144.0], ["M7", 149.560, 144.0], ["M7", 151.960, 144.0], ["M7", 154.360, 144.0],
    ["M7", 156.760, 144.0], ["M7", 159.160, 144.0], ["M7", 161.560, 144.0], ["M7", 163.960, 144.0], ["M7", 166.360, 144.0],
    ["M7", 168.760, 144.0], ["M7", 171.160, 144.0], ["M7", 173.560, 144.0], ["M7", 175.960, 144.0], ["M7", 178.360, 144.0],
    ["M7", 180.760, 144.0], ["M7", 183.160, 144.0], ["M7", 185.560, 144.0], ["M7", 187.960, 144.0], ["M7", 190.360, 144.0],
    ["M7", 192.760, 144.0], ["M7", 195.160, 144.0], ["M7", 197.560, 144.0], ["M7", 199.960, 144.0], ["M7", 202.360, 144.0],
    ["M7", 204.760, 144.0], ["M7", 207.160, 144.0], ["M7", 209.560, 144.0], ["M7", 211.960, 144.0], ["M7", 214.360, 144.0],
    ["M7", 216.760, 144.0], ["M7", 219.160, 144.0], ["M7", 221.560, 144.0], ["M7", 223.960, 144.0], ["M7", 226.360, 144.0],
    ["M7", 228.760, 144.0], ["M7", 231.160, 144.0], ["M7", 233.560, 144.0], ["M7", 235.960, 144.0], ["M7", 238.360, 144.0],
    ["M7", 240.760, 144.0], ["M7", 243.160, 144.0], ["M7", 245.560, 144.0],
]
