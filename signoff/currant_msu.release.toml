# Currant-MSU sign-off settings of the 1.0 GHz layouts
# The layouts at 1.0 GHz include this file.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
    ["M7", 3.832, 4.0], ["M7", 7.432, 4.0], ["M7", 11.032, 4.0], ["M7", 14.632, 4.0], ["M7", 18.232, 4.0],
    ["M7", 21.832, 4.0], ["M7", 25.432, 4.0], ["M7", 29.032, 4.0], ["M7", 32.632, 4.0], ["M7", 36.232, 4.0],
    ["M7", 39.832, 4.0], ["M7", 43.432, 4.0], ["M7", 47.032, 4.0], ["M7", 50.632, 4.0], ["M7", 54.232, 4.0],
    ["M7", 57.832, 4.0], ["M7", 61.432, 4.0], ["M7", 65.032, 4.0], ["M7", 68.632, 4.0], ["M7", 72.232, 4.0],
    ["M7", 75.832, 4.0], ["M7", 79.432, 4.0], ["M7", 83.032, 4.0], ["M7", 86.632, 4.0], ["M7", 90.232, 4.0],
    ["M7", 93.832, 4.0], ["M7", 97.432, 4.0], ["M7", 101.032, 4.0], ["M7", 104.632, 4.0], ["M7", 108.232, 4.0],
    ["M7", 111.832, 4.0], ["M7", 115.432, 4.0], ["M7", 119.032, 4.0], ["M7", 122.632, 4.0], ["M7", 126.232, 4.0],
    ["M7", 129.832, 4.0], ["M7", 133.432, 4.0], ["M7", 137.032, 4.0], ["M7", 140.632, 4.0], ["M7", 144.232, 4.0],
    ["M7", 147.832, 4.0], ["M7", 151.432, 4.0], ["M7", 155.032, 4.0], ["M7", 158.632, 4.0], ["M7", 162.232, 4.0],
    ["M7", 165.832, 4.0], ["M7", 169.432, 4.0], ["M7", 173.032, 4.0], ["M7", 176.632, 4.0], ["M7", 180.232, 4.0],
    ["M7", 183.832, 4.0], ["M7", 187.432, 4.0], ["M7", 191.032, 4.0], ["M7", 194.632, 4.0], ["M7", 198.232, 4.0],
    ["M7", 201.832, 4.0], ["M7", 205.432, 4.0], ["M7", 209.032, 4.0], ["M7", 212.632, 4.0], ["M7", 216.232, 4.0],
    ["M7", 219.832, 4.0], ["M7", 223.432, 4.0], ["M7", 227.032, 4.0], ["M7", 230.632, 4.0], ["M7", 234.232, 4.0],
    ["M7", 237.832, 4.0], ["M7", 241.432, 4.0], ["M7", 245.032, 4.0], ["M7", 3.832, 44.0], ["M7", 7.432, 44.0],
    ["M7", 11.032, 44.0], ["M7", 14.632, 44.0], ["M7", 18.232, 44.0], ["M7", 21.832, 44.0], ["M7", 25.432, 44.0],
    ["M7", 29.032, 44.0], ["M7", 32.632, 44.0], ["M7", 36.232, 44.0], ["M7", 39.832, 44.0], ["M7", 43.432, 44.0],
    ["M7", 47.032, 44.0], ["M7", 50.632, 44.0], ["M7", 54.232, 44.0], ["M7", 57.832, 44.0], ["M7", 61.432, 44.0],
    ["M7", 65.032, 44.0], ["M7", 68.632, 44.0], ["M7", 72.232, 44.0], ["M7", 75.832, 44.0], ["M7", 79.432, 44.0],
    ["M7", 83.032, 44.0], ["M7", 86.632, 44.0], ["M7", 90.232, 44.0], ["M7", 93.832, 44.0], ["M7", 97.432, 44.0],
    ["M7", 101.032, 44.0], ["M7", 104.632, 44.0], ["M7", 108.232, 44.0], ["M7", 111.832, 44.0], ["M7", 115.432, 44.0],
    ["M7", 119.032, 44.0], ["M7", 122.632, 44.0], ["M7", 126.232, 44.0], ["M7", 129.832, 44.0], ["M7", 133.432, 44.0],
    ["M7", 137.032, 44.0], ["M7", 140.632, 44.0], ["M7", 144.232, 44.0], ["M7", 147.832, 44.0], ["M7", 151.432, 44.0],
    ["M7", 155.032, 44.0], ["M7", 158.632, 44.0], ["M7", 162.232, 44.0], ["M7", 165.832, 44.0], ["M7", 169.432, 44.0],
    ["M7", 173.032, 44.0], ["M7", 176.632, 44.0], ["M7", 180.232, 44.0], ["M7", 183.832, 44.0], ["M7", 187.432, 44.0],
    ["M7", 191.032, 44.0], ["M7", 194.632, 44.0], ["M7", 198.232, 44.0], ["M7", 201.832, 44.0], ["M7", 205.432, 44.0],
    ["M7", 209.032, 44.0], ["M7", 212.632, 44.0], ["M7", 216.232, 44.0], ["M7", 219.832, 44.0], ["M7", 223.432, 44.0],
    ["M7", 227.032, 44.0], ["M7", 230.632, 44.0], ["M7", 234.232, 44.0], ["M7", 237.832, 44.0], ["M7", 241.432, 44.0],
    ["M7", 245.032, 44.0], ["M7", 3.832, 84.0], ["M7", 7.432, 84.0], ["M7", 11.032, 84.0], ["M7", 14.632, 84.0],
    ["M7", 18.232, 84.0], ["M7", 21.832, 84.0], ["M7", 25.432, 84.0], ["M7", 29.032, 84.0], ["M7", 32.632, 84.0],
    ["M7", 36.232, 84.0], ["M7", 39.832, 84.0], ["M7", 43.432, 84.0], ["M7", 47.032, 84.0], ["M7", 50.632, 84.0],
    ["M7", 54.232, 84.0], ["M7", 57.832, 84.0], ["M7", 61.432, 84.0], ["M7", 65.032, 84.0], ["M7", 68.632, 84.0],
    ["M7", 72.232, 84.0], ["M7", 75.832, 84.0], ["M7", 79.432, 84.0], ["M7", 83.032, 84.0], ["M7", 86.632, 84.0],
    ["M7", 90.232, 84.0], ["M7", 93.832, 84.0], ["M7", 97.432, 84.0], ["M7", 101.032, 84.0], ["M7", 104.632, 84.0],
    ["M7", 108.232, 84.0], ["M7", 111.832, 84.0], ["M7", 115.432, 84.0], ["M7", 119.032, 84.0], ["M7", 122.632, 84.0],
    ["M7", 126.232, 84.0], ["M7", 129.832, 84.0], ["M7", 133.432, 84.0], ["M7", 137.032, 84.0], ["M7", 140.632, 84.0],
    ["M7", 144.232, 84.0], ["M7", 147.832, 84.0], ["M7", 151.432, 84.0], ["M7", 155.032, 84.0], ["M7", 158.632, 84.0],
    ["M7", 162.232, 84.0], ["M7", 165.832, 84.0], ["M7", 169.432, 84.0], ["M7", 173.032, 84.0], ["M7", 176.632, 84.0],
    ["M7", 180.232, 84.0], ["M7", 183.832, 84.0], ["M7", 187.432, 84.0], ["M7", 191.032, 84.0], ["M7", 194.632, 84.0],
    ["M7", 198.232, 84.0], ["M7", 201.832, 84.0], ["M7", 205.432, 84.0], ["M7", 209.032, 84.0], ["M7", 212.632, 84.0],
    ["M7", 216.232, 84.0], ["M7", 219.832, 84.0], ["M7", 223.432, 84.0], ["M7", 227.032, 84.0], ["M7", 230.632, 84.0],
    ["M7", 234.232, 84.0], ["M7", 237.832, 84.0], ["M7", 241.432, 84.0], ["M7", 245.032, 84.0], ["M7", 3.832, 124.0],
    ["M7", 7.432, 124.0], ["M7", 11.032, 124.0], ["M7", 14.632, 124.0], ["M7", 18.232, 124.0], ["M7", 21.832, 124.0],
    ["M7", 25.432, 124.0], ["M7", 29.032, 124.0], ["M7", 32.632, 124.0], ["M7", 36.232, 124.0], ["M7", 39.832, 124.0],
    ["M7", 43.432, 124.0], ["M7", 47.032, 124.0], ["M7", 50.632, 124.0], ["M7", 54.232, 124.0], ["M7", 57.832, 124.0],
    ["M7", 61.432, 124.0], ["M7", 65.032, 124.0], ["M7", 68.632, 124.0], ["M7", 72.232, 124.0], ["M7", 75.832, 124.0],
    ["M7", 79.432, 124.0], ["M7", 83.032, 124.0], ["M7", 86.632, 124.0], ["M7", 90.232, 124.0], ["M7", 93.832, 124.0],
    ["M7", 97.432, 124.0], ["M7", 101.032, 124.0], ["M7", 104.632, 124.0], ["M7", 108.232, 124.0], ["M7", 111.832, 124.0],
    ["M7", 115.432, 124.0], ["M7", 119.032, 124.0], ["M7", 122.632, 124.0], ["M7", 126.232, 124.0], ["M7", 129.832, 124.0],
    ["M7", 133.432, 124.0], ["M7", 137.032, 124.0], ["M7", 140.632, 124.0], ["M7", 144.232, 124.0], ["M7", 147.832, 124.0],
    ["M7", 151.432, 124.0], ["M7", 155.032, 124.0], ["M7", 158.632, 124.0], ["M7", 162.232, 124.0], ["M7", 165.832, 124.0],
    ["M7", 169.432, 124.0], ["M7", 173.032, 124.0], ["M7", 176.632, 124.0], ["M7", 180.232, 124.0], ["M7", 183.832, 124.0],
    ["M7", 187.432, 124.0], ["M7", 191.032, 124.0], ["M7", 194.632, 124.0], ["M7", 198.232, 124.0], ["M7", 201.832, 124.0],
    ["M7", 205.432, 124.0], ["M7", 209.032, 124.0], ["M7", 212.632, 124.0], ["M7", 216.232, 124.0], ["M7", 219.832, 124.0],
    ["M7", 223.432, 124.0], ["M7", 227.032, 124.0], ["M7", 230.632, 124.0], ["M7", 234.232, 124.0], ["M7", 237.832, 124.0],
    ["M7", 241.432, 124.0], ["M7", 245.032, 124.0],
]
sources.VSS = [
    ["M7", 3.160, 24.0], ["M7", 6.760, 24.0], ["M7", 10.360, 24.0], ["M7", 13.960, 24.0], ["M7", 17.560, 24.0],
    ["M7", 21.160, 24.0], ["M7", 24.760, 24.0], ["M7", 28.360, 24.0], ["M7", 31.960, 24.0], ["M7", 35.560, 24.0],
    ["M7", 39.160, 24.0], ["M7", 42.760, 24.0], ["M7", 46.360, 24.0], ["M7", 49.960, 24.0], ["M7", 53.560, 24.0],
    ["M7", 57.160, 24.0], ["M7", 60.760, 24.0], ["M7", 64.360, 24.0], ["M7", 67.960, 24.0], ["M7", 71.560, 24.0],
    ["M7", 75.160, 24.0], ["M7", 78.760, 24.0], ["M7", 82.360, 24.0], ["M7", 85.960, 24.0], ["M7", 89.560, 24.0],
    ["M7", 93.160, 24.0], ["M7", 96.760, 24.0], ["M7", 100.360, 24.0], ["M7", 103.960, 24.0], ["M7", 107.560, 24.0],
    ["M7", 111.160, 24.0], ["M7", 114.760, 24.0], ["M7", 118.360, 24.0], ["M7", 121.960, 24.0], ["M7", 125.560, 24.0],
    ["M7", 129.160, 24.0], ["M7", 132.760, 24.0], ["M7", 136.360, 24.0], ["M7", 139.960, 24.0], ["M7", 143.560, 24.0],
    ["M7", 147.160, 24.0], ["M7", 150.760, 24.0], ["M7", 154.360, 24.0], ["M7", 157.960, 24.0], ["M7", 161.560, 24.0],
    ["M7", 165.160, 24.0], ["M7", 168.760, 24.0], ["M7", 172.360, 24.0], ["M7", 175.960, 24.0], ["M7", 179.560, 24.0],
    ["M7", 183.160, 24.0], ["M7", 186.760, 24.0], ["M7", 190.360, 24.0], ["M7", 193.960, 24.0], ["M7", 197.560, 24.0],
    ["M7", 201.160, 24.0], ["M7", 204.760, 24.0], ["M7", 208.360, 24.0], ["M7", 211.960, 24.0], ["M7", 215.560, 24.0],
    ["M7", 219.160, 24.0], ["M7", 222.760, 24.0], ["M7", 226.360, 24.0], ["M7", 229.960, 24.0], ["M7", 233.560, 24.0],
    ["M7", 237.160, 24.0], ["M7", 240.760, 24.0], ["M7", 244.360, 24.0], ["M7", 3.160, 64.0], ["M7", 6.760, 64.0],
    ["M7", 10.360, 64.0], ["M7", 13.960, 64.0], ["M7", 17.560, 64.0], ["M7", 21.160, 64.0], ["M7", 24.760, 64.0],
    ["M7", 28.360, 64.0], ["M7", 31.960, 64.0], ["M7", 35.560, 64.0], ["M7", 39.160, 64.0], ["M7", 42.760, 64.0],
    ["M7", 46.360, 64.0], ["M7", 49.960, 64.0], ["M7", 53.560, 64.0], ["M7", 57.160, 64.0], ["M7", 60.760, 64.0],
    ["M7", 64.360, 64.0], ["M7", 67.960, 64.0], ["M7", 71.560, 64.0], ["M7", 75.160, 64.0], ["M7", 78.760, 64.0],
    ["M7", 82.360, 64.0], ["M7", 85.960, 64.0], ["M7", 89.560, 64.0], ["M7", 93.160, 64.0], ["M7", 96.760, 64.0],
    ["M7", 100.360, 64.0], ["M7", 103.960, 64.0], ["M7", 107.560, 64.0], ["M7", 111.160, 64.0], ["M7", 114.760, 64.0],
    ["M7", 118.360, 64.0], ["M7", 121.960, 64.0], ["M7", 125.560, 64.0], ["M7", 129.160, 64.0], ["M7", 132.760, 64.0],
    ["M7", 136.360, 64.0], ["M7", 139.960, 64.0], ["M7", 143.560, 64.0], ["M7", 147.160, 64.0], ["M7", 150.760, 64.0],
    ["M7", 154.360, 64.0], ["M7", 157.960, 64.0], ["M7", 161.560, 64.0], ["M7", 165.160, 64.0], ["M7", 168.760, 64.0],
    ["M7", 172.360, 64.0], ["M7", 175.960, 64.0], ["M7", 179.560, 64.0], ["M7", 183.160, 64.0], ["M7", 186.760, 64.0],
    ["M7", 190.360, 64.0], ["M7", 193.960, 64.0], ["M7", 197.560, 64.0], ["M7", 201.160, 64.0], ["M7", 204.760, 64.0],
    ["M7", 208.360, 64.0], ["M7", 211.960, 64.0], ["M7", 215.560, 64.0], ["M7", 219.160, 64.0], ["M7", 222.760, 64.0],
    ["M7", 226.360, 64.0], ["M7", 229.960, 64.0], ["M7", 233.560, 64.0], ["M7", 237.160, 64.0], ["M7", 240.760, 64.0],
    ["M7", 244.360, 64.0], ["M7", 3.160, 104.0], ["M7", 6.760, 104.0], ["M7", 10.360, 104.0], ["M7", 13.960, 104.0],
    ["M7", 17.560, 104.0], ["M7", 21.160, 104.0], ["M7", 24.760, 104.0], ["M7", 28.360, 104.0], ["M7", 31.960, 104.0],
    ["M7", 35.560, 104.0], ["M7", 39.160, 104.0], ["M7", 42.760, 104.0], ["M7", 46.360, 104.0], ["M7", 49.960, 104.0],
    ["M7", 53.560, 104.0], ["M7", 57.160, 104.0], ["M7", 60.760, 104.0], ["M7", 64.360, 104.0], ["M7", 67.960, 104.0],
    ["M7", 71.560, 104.0], ["M7", 75.160, 104.0], ["M7", 78.760, 104.0], ["M7", 82.360, 104.0], ["M7", 85.960, 104.0],
    ["M7", 89.560, 104.0], ["M7", 93.160, 104.0], ["M7", 96.760, 104.0], ["M7", 100.360, 104.0], ["M7", 103.960, 104.0],
    ["M7", 107.560, 104.0], ["M7", 111.160, 104.0], ["M7", 114.760, 104.0], ["M7", 118.360, 104.0], ["M7", 121.960, 104.0],
    ["M7", 125.560, 104.0], ["M7", 129.160, 104.0], ["M7", 132.760, 104.0], ["M7", 136.360, 104.0], ["M7", 139.960, 104.0],
    ["M7", 143.560, 104.0], ["M7", 147.160, 104.0], ["M7", 150.760, 104.0], ["M7", 154.360, 104.0], ["M7", 157.960, 104.0],
    ["M7", 161.560, 104.0], ["M7", 165.160, 104.0], ["M7", 168.760, 104.0], ["M7", 172.360, 104.0], ["M7", 175.960, 104.0],
    ["M7", 179.560, 104.0], ["M7", 183.160, 104.0], ["M7", 186.760, 104.0], ["M7", 190.360, 104.0], ["M7", 193.960, 104.0],
    ["M7", 197.560, 104.0], ["M7", 201.160, 104.0], ["M7", 204.760, 104.0], ["M7", 208.360, 104.0], ["M7", 211.960, 104.0],
    ["M7", 215.560, 104.0], ["M7", 219.160, 104.0], ["M7", 222.760, 104.0], ["M7", 226.360, 104.0], ["M7", 229.960, 104.0],
    ["M7", 233.560, 104.0], ["M7", 237.160, 104.0], ["M7", 240.760, 104.0], ["M7", 244.360, 104.0], ["M7", 3.160, 144.0],
    ["M7", 6.760, 144.0], ["M7", 10.360, 144.0], ["M7", 13.960, 144.0], ["M7", 17.560, 144.0], ["M7", 21.160, 144.0],
    ["M7", 24.760, 144.0], ["M7", 28.360, 144.0], ["M7", 31.960, 144.0], ["M7", 35.560, 144.0], ["M7", 39.160, 144.0],
    ["M7", 42.760, 144.0], ["M7", 46.360, 144.0], ["M7", 49.960, 144.0], ["M7", 53.560, 144.0], ["M7", 57.160, 144.0],
    ["M7", 60.760, 144.0], ["M7", 64.360, 144.0], ["M7", 67.960, 144.0], ["M7", 71.560, 144.0], ["M7", 75.160, 144.0],
    ["M7", 78.760, 144.0], ["M7", 82.360, 144.0], ["M7", 85.960, 144.0], ["M7", 89.560, 144.0], ["M7", 93.160, 144.0],
    ["M7", 96.760, 144.0], ["M7", 100.360, 144.0], ["M7", 103.960, 144.0], ["M7", 107.560, 144.0], ["M7", 111.160, 144.0],
    ["M7", 114.760, 144.0], ["M7", 118.360, 144.0], ["M7", 121.960, 144.0], ["M7", 125.560, 144.0], ["M7", 129.160, 144.0],
    ["M7", 132.760, 144.0], ["M7", 136.360, 144.0], ["M7", 139.960, 144.0], ["M7", 143.560, 144.0], ["M7", 147.160, 144.0],
    ["M7", 150.760, 144.0], ["M7", 154.360, 144.0], ["M7", 157.960, 144.0], ["M7", 161.560, 144.0], ["M7", 165.160, 144.0],
    ["M7", 168.760, 144.0], ["M7", 172.360, 144.0], ["M7", 175.960, 144.0], ["M7", 179.560, 144.0], ["M7", 183.160, 144.0],
    ["M7", 186.760, 144.0], ["M7", 190.360, 144.0], ["M7", 193.960, 144.0], ["M7", 197.560, 144.0], ["M7", 201.160, 144.0],
    ["M7", 204.760, 144.0], ["M7", 208.360, 144.0], ["M7", 211.960, 144.0], ["M7", 215.560, 144.0], ["M7", 219.160, 144.0],
    ["M7", 222.760, 144.0], ["M7", 226.360, 144.0], ["M7", 229.960, 144.0], ["M7", 233.560, 144.0], ["M7", 237.160, 144.0],
    ["M7", 240.760, 144.0], ["M7", 244.360, 144.0],
]
