# Concarneau-DOF sign-off settings shared by both speed grades and their metal-only ECOs

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# Power at the workload, and the bump feed points for the drop analysis. Each bump feeds the M9 strap of its net
# along the 20 um of its pad; the points are the ones that flow/stage_pdn.tcl writes for the frozen outline
# and power grid.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 29.101, 8.825], ["M9", 29.101, 11.325], ["M9", 29.101, 13.825], ["M9", 29.101, 16.325], ["M9", 29.101, 18.825], ["M9", 29.101, 21.325], ["M9", 29.101, 23.825], ["M9", 29.101, 26.325], ["M9", 29.101, 28.825], ["M9", 22.851, 8.825], ["M9", 22.851, 11.325], ["M9", 22.851, 13.825], ["M9", 22.851, 16.325], ["M9", 22.851, 18.825], ["M9", 22.851, 21.325], ["M9", 22.851, 23.825], ["M9", 22.851, 26.325], ["M9", 22.851, 28.825], ["M9", 29.101, 108.825], ["M9", 29.101, 111.325], ["M9", 29.101, 113.825], ["M9", 29.101, 116.325], ["M9", 29.101, 118.825], ["M9", 29.101, 121.325], ["M9", 29.101, 123.825], ["M9", 29.101, 126.325], ["M9", 29.101, 128.825], ["M9", 22.851, 108.825], ["M9", 22.851, 111.325], ["M9", 22.851, 113.825], ["M9", 22.851, 116.325], ["M9", 22.851, 118.825], ["M9", 22.851, 121.325], ["M9", 22.851, 123.825], ["M9", 22.851, 126.325], ["M9", 22.851, 128.825], ["M9", 79.101, 58.825], ["M9", 79.101, 61.325], ["M9", 79.101, 63.825], ["M9", 79.101, 66.325], ["M9", 79.101, 68.825], ["M9", 79.101, 71.325], ["M9", 79.101, 73.825], ["M9", 79.101, 76.325], ["M9", 79.101, 78.825], ["M9", 72.851, 58.825], ["M9", 72.851, 61.325], ["M9", 72.851, 63.825], ["M9", 72.851, 66.325], ["M9", 72.851, 68.825], ["M9", 72.851, 71.325], ["M9", 72.851, 73.825], ["M9", 72.851, 76.325], ["M9", 72.851, 78.825], ["M9", 66.601, 58.825], ["M9", 66.601, 61.325], ["M9", 66.601, 63.825], ["M9", 66.601, 66.325], ["M9", 66.601, 68.825], ["M9", 66.601, 71.325], ["M9", 66.601, 73.825], ["M9", 66.601, 76.325], ["M9", 66.601, 78.825], ["M9", 79.101, 158.825], ["M9", 79.101, 161.325], ["M9", 79.101, 163.825], ["M9", 79.101, 166.325], ["M9", 79.101, 168.825], ["M9", 79.101, 171.325], ["M9", 79.101, 173.825], ["M9", 79.101, 176.325], ["M9", 79.101, 178.825], ["M9", 72.851, 158.825], ["M9", 72.851, 161.325], ["M9", 72.851, 163.825], ["M9", 72.851, 166.325], ["M9", 72.851, 168.825], ["M9", 72.851, 171.325], ["M9", 72.851, 173.825], ["M9", 72.851, 176.325], ["M9", 72.851, 178.825], ["M9", 66.601, 158.825], ["M9", 66.601, 161.325], ["M9", 66.601, 163.825], ["M9", 66.601, 166.325], ["M9", 66.601, 168.825], ["M9", 66.601, 171.325], ["M9", 66.601, 173.825], ["M9", 66.601, 176.325], ["M9", 66.601, 178.825], ["M9", 129.101, 8.825], ["M9", 129.101, 11.325], ["M9", 129.101, 13.825], ["M9", 129.101, 16.325], ["M9", 129.101, 18.825], ["M9", 129.101, 21.325], ["M9", 129.101, 23.825], ["M9", 129.101, 26.325], ["M9", 129.101, 28.825], ["M9", 122.851, 8.825], ["M9", 122.851, 11.325], ["M9", 122.851, 13.825], ["M9", 122.851, 16.325], ["M9", 122.851, 18.825], ["M9", 122.851, 21.325], ["M9", 122.851, 23.825], ["M9", 122.851, 26.325], ["M9", 122.851, 28.825], ["M9", 116.601, 8.825], ["M9", 116.601, 11.325], ["M9", 116.601, 13.825], ["M9", 116.601, 16.325], ["M9", 116.601, 18.825], ["M9", 116.601, 21.325], ["M9", 116.601, 23.825], ["M9", 116.601, 26.325], ["M9", 116.601, 28.825], ["M9", 129.101, 108.825], ["M9", 129.101, 111.325], ["M9", 129.101, 113.825], ["M9", 129.101, 116.325], ["M9", 129.101, 118.825], ["M9", 129.101, 121.325], ["M9", 129.101, 123.825], ["M9", 129.101, 126.325], ["M9", 129.101, 128.825], ["M9", 122.851, 108.825], ["M9", 122.851, 111.325], ["M9", 122.851, 113.825], ["M9", 122.851, 116.325], ["M9", 122.851, 118.825], ["M9", 122.851, 121.325], ["M9", 122.851, 123.825], ["M9", 122.851, 126.325], ["M9", 122.851, 128.825], ["M9", 116.601, 108.825], ["M9", 116.601, 111.325], ["M9", 116.601, 113.825], ["M9", 116.601, 116.325], ["M9", 116.601, 118.825], ["M9", 116.601, 121.325], ["M9", 116.601, 123.825], ["M9", 116.601, 126.325], ["M9", 116.601, 128.825], ["M9", 179.101, 58.825], ["M9", 179.101, 61.325], ["M9", 179.101, 63.825], ["M9", 179.101, 66.325], ["M9", 179.101, 68.825], ["M9", 179.101, 71.325], ["M9", 179.101, 73.825], ["M9", 179.101, 76.325], ["M9", 179.101, 78.825], ["M9", 172.851, 58.825], ["M9", 172.851, 61.325], ["M9", 172.851, 63.825], ["M9", 172.851, 66.325], ["M9", 172.851, 68.825], ["M9", 172.851, 71.325], ["M9", 172.851, 73.825], ["M9", 172.851, 76.325], ["M9", 172.851, 78.825], ["M9", 166.601, 58.825], ["M9", 166.601, 61.325], ["M9", 166.601, 63.825], ["M9", 166.601, 66.325], ["M9", 166.601, 68.825], ["M9", 166.601, 71.325], ["M9", 166.601, 73.825], ["M9", 166.601, 76.325], ["M9", 166.601, 78.825], ["M9", 179.101, 158.825], ["M9", 179.101, 161.325], ["M9", 179.101, 163.825], ["M9", 179.101, 166.325], ["M9", 179.101, 168.825], ["M9", 179.101, 171.325], ["M9", 179.101, 173.825], ["M9", 179.101, 176.325], ["M9", 179.101, 178.825], ["M9", 172.851, 158.825], ["M9", 172.851, 161.325], ["M9", 172.851, 163.825], ["M9", 172.851, 166.325], ["M9", 172.851, 168.825], ["M9", 172.851, 171.325], ["M9", 172.851, 173.825], ["M9", 172.851, 176.325], ["M9", 172.851, 178.825], ["M9", 166.601, 158.825], ["M9", 166.601, 161.325], ["M9", 166.601, 163.825], ["M9", 166.601, 166.325], ["M9", 166.601, 168.825], ["M9", 166.601, 171.325], ["M9", 166.601, 173.825], ["M9", 166.601, 176.325], ["M9", 166.601, 178.825], ["M9", 229.101, 8.825], ["M9", 229.101, 11.325], ["M9", 229.101, 13.825], ["M9", 229.101, 16.325], ["M9", 229.101, 18.825], ["M9", 229.101, 21.325], ["M9", 229.101, 23.825], ["M9", 229.101, 26.325], ["M9", 229.101, 28.825], ["M9", 222.851, 8.825], ["M9", 222.851, 11.325], ["M9", 222.851, 13.825], ["M9", 222.851, 16.325], ["M9", 222.851, 18.825], ["M9", 222.851, 21.325], ["M9", 222.851, 23.825], ["M9", 222.851, 26.325], ["M9", 222.851, 28.825], ["M9", 216.601, 8.825], ["M9", 216.601, 11.325], ["M9", 216.601, 13.825], ["M9", 216.601, 16.325], ["M9", 216.601, 18.825], ["M9", 216.601, 21.325], ["M9", 216.601, 23.825], ["M9", 216.601, 26.325], ["M9", 216.601, 28.825], ["M9", 229.101, 108.825], ["M9", 229.101, 111.325], ["M9", 229.101, 113.825], ["M9", 229.101, 116.325], ["M9", 229.101, 118.825], ["M9", 229.101, 121.325], ["M9", 229.101, 123.825], ["M9", 229.101, 126.325], ["M9", 229.101, 128.825], ["M9", 222.851, 108.825], ["M9", 222.851, 111.325], ["M9", 222.851, 113.825], ["M9", 222.851, 116.325], ["M9", 222.851, 118.825], ["M9", 222.851, 121.325], ["M9", 222.851, 123.825], ["M9", 222.851, 126.325], ["M9", 222.851, 128.825], ["M9", 216.601, 108.825], ["M9", 216.601, 111.325], ["M9", 216.601, 113.825], ["M9", 216.601, 116.325], ["M9", 216.601, 118.825], ["M9", 216.601, 121.325], ["M9", 216.601, 123.825], ["M9", 216.601, 126.325], ["M9", 216.601, 128.825], ["M9", 279.101, 58.825], ["M9", 279.101, 61.325], ["M9", 279.101, 63.825], ["M9", 279.101, 66.325], ["M9", 279.101, 68.825], ["M9", 279.101, 71.325], ["M9", 279.101, 73.825], ["M9", 279.101, 76.325], ["M9", 279.101, 78.825], ["M9", 272.851, 58.825], ["M9", 272.851, 61.325], ["M9", 272.851, 63.825], ["M9", 272.851, 66.325], ["M9", 272.851, 68.825], ["M9", 272.851, 71.325], ["M9", 272.851, 73.825], ["M9", 272.851, 76.325], ["M9", 272.851, 78.825], ["M9", 266.601, 58.825], ["M9", 266.601, 61.325], ["M9", 266.601, 63.825], ["M9", 266.601, 66.325], ["M9", 266.601, 68.825], ["M9", 266.601, 71.325], ["M9", 266.601, 73.825], ["M9", 266.601, 76.325], ["M9", 266.601, 78.825], ["M9", 279.101, 158.825], ["M9", 279.101, 161.325], ["M9", 279.101, 163.825], ["M9", 279.101, 166.325], ["M9", 279.101, 168.825], ["M9", 279.101, 171.325], ["M9", 279.101, 173.825], ["M9", 279.101, 176.325], ["M9", 279.101, 178.825], ["M9", 272.851, 158.825], ["M9", 272.851, 161.325], ["M9", 272.851, 163.825], ["M9", 272.851, 166.325], ["M9", 272.851, 168.825], ["M9", 272.851, 171.325], ["M9", 272.851, 173.825], ["M9", 272.851, 176.325], ["M9", 272.851, 178.825], ["M9", 266.601, 158.825], ["M9", 266.601, 161.325], ["M9", 266.601, 163.825], ["M9", 266.601, 166.325], ["M9", 266.601, 168.825], ["M9", 266.601, 171.325], ["M9", 266.601, 173.825], ["M9", 266.601, 176.325], ["M9", 266.601, 178.825]]
sources.VSS = [["M9", 32.101, 58.825], ["M9", 32.101, 61.325], ["M9", 32.101, 63.825], ["M9", 32.101, 66.325], ["M9", 32.101, 68.825], ["M9", 32.101, 71.325], ["M9", 32.101, 73.825], ["M9", 32.101, 76.325], ["M9", 32.101, 78.825], ["M9", 25.851, 58.825], ["M9", 25.851, 61.325], ["M9", 25.851, 63.825], ["M9", 25.851, 66.325], ["M9", 25.851, 68.825], ["M9", 25.851, 71.325], ["M9", 25.851, 73.825], ["M9", 25.851, 76.325], ["M9", 25.851, 78.825], ["M9", 32.101, 158.825], ["M9", 32.101, 161.325], ["M9", 32.101, 163.825], ["M9", 32.101, 166.325], ["M9", 32.101, 168.825], ["M9", 32.101, 171.325], ["M9", 32.101, 173.825], ["M9", 32.101, 176.325], ["M9", 32.101, 178.825], ["M9", 25.851, 158.825], ["M9", 25.851, 161.325], ["M9", 25.851, 163.825], ["M9", 25.851, 166.325], ["M9", 25.851, 168.825], ["M9", 25.851, 171.325], ["M9", 25.851, 173.825], ["M9", 25.851, 176.325], ["M9", 25.851, 178.825], ["M9", 82.101, 8.825], ["M9", 82.101, 11.325], ["M9", 82.101, 13.825], ["M9", 82.101, 16.325], ["M9", 82.101, 18.825], ["M9", 82.101, 21.325], ["M9", 82.101, 23.825], ["M9", 82.101, 26.325], ["M9", 82.101, 28.825], ["M9", 75.851, 8.825], ["M9", 75.851, 11.325], ["M9", 75.851, 13.825], ["M9", 75.851, 16.325], ["M9", 75.851, 18.825], ["M9", 75.851, 21.325], ["M9", 75.851, 23.825], ["M9", 75.851, 26.325], ["M9", 75.851, 28.825], ["M9", 69.601, 8.825], ["M9", 69.601, 11.325], ["M9", 69.601, 13.825], ["M9", 69.601, 16.325], ["M9", 69.601, 18.825], ["M9", 69.601, 21.325], ["M9", 69.601, 23.825], ["M9", 69.601, 26.325], ["M9", 69.601, 28.825], ["M9", 82.101, 108.825], ["M9", 82.101, 111.325], ["M9", 82.101, 113.825], ["M9", 82.101, 116.325], ["M9", 82.101, 118.825], ["M9", 82.101, 121.325], ["M9", 82.101, 123.825], ["M9", 82.101, 126.325], ["M9", 82.101, 128.825], ["M9", 75.851, 108.825], ["M9", 75.851, 111.325], ["M9", 75.851, 113.825], ["M9", 75.851, 116.325], ["M9", 75.851, 118.825], ["M9", 75.851, 121.325], ["M9", 75.851, 123.825], ["M9", 75.851, 126.325], ["M9", 75.851, 128.825], ["M9", 69.601, 108.825], ["M9", 69.601, 111.325], ["M9", 69.601, 113.825], ["M9", 69.601, 116.325], ["M9", 69.601, 118.825], ["M9", 69.601, 121.325], ["M9", 69.601, 123.825], ["M9", 69.601, 126.325], ["M9", 69.601, 128.825], ["M9", 132.101, 58.825], ["M9", 132.101, 61.325], ["M9", 132.101, 63.825], ["M9", 132.101, 66.325], ["M9", 132.101, 68.825], ["M9", 132.101, 71.325], ["M9", 132.101, 73.825], ["M9", 132.101, 76.325], ["M9", 132.101, 78.825], ["M9", 125.851, 58.825], ["M9", 125.851, 61.325], ["M9", 125.851, 63.825], ["M9", 125.851, 66.325], ["M9", 125.851, 68.825], ["M9", 125.851, 71.325], ["M9", 125.851, 73.825], ["M9", 125.851, 76.325], ["M9", 125.851, 78.825], ["M9", 119.601, 58.825], ["M9", 119.601, 61.325], ["M9", 119.601, 63.825], ["M9", 119.601, 66.325], ["M9", 119.601, 68.825], ["M9", 119.601, 71.325], ["M9", 119.601, 73.825], ["M9", 119.601, 76.325], ["M9", 119.601, 78.825], ["M9", 132.101, 158.825], ["M9", 132.101, 161.325], ["M9", 132.101, 163.825], ["M9", 132.101, 166.325], ["M9", 132.101, 168.825], ["M9", 132.101, 171.325], ["M9", 132.101, 173.825], ["M9", 132.101, 176.325], ["M9", 132.101, 178.825], ["M9", 125.851, 158.825], ["M9", 125.851, 161.325], ["M9", 125.851, 163.825], ["M9", 125.851, 166.325], ["M9", 125.851, 168.825], ["M9", 125.851, 171.325], ["M9", 125.851, 173.825], ["M9", 125.851, 176.325], ["M9", 125.851, 178.825], ["M9", 119.601, 158.825], ["M9", 119.601, 161.325], ["M9", 119.601, 163.825], ["M9", 119.601, 166.325], ["M9", 119.601, 168.825], ["M9", 119.601, 171.325], ["M9", 119.601, 173.825], ["M9", 119.601, 176.325], ["M9", 119.601, 178.825], ["M9", 182.101, 8.825], ["M9", 182.101, 11.325], ["M9", 182.101, 13.825], ["M9", 182.101, 16.325], ["M9", 182.101, 18.825], ["M9", 182.101, 21.325], ["M9", 182.101, 23.825], ["M9", 182.101, 26.325], ["M9", 182.101, 28.825], ["M9", 175.851, 8.825], ["M9", 175.851, 11.325], ["M9", 175.851, 13.825], ["M9", 175.851, 16.325], ["M9", 175.851, 18.825], ["M9", 175.851, 21.325], ["M9", 175.851, 23.825], ["M9", 175.851, 26.325], ["M9", 175.851, 28.825], ["M9", 169.601, 8.825], ["M9", 169.601, 11.325], ["M9", 169.601, 13.825], ["M9", 169.601, 16.325], ["M9", 169.601, 18.825], ["M9", 169.601, 21.325], ["M9", 169.601, 23.825], ["M9", 169.601, 26.325], ["M9", 169.601, 28.825], ["M9", 182.101, 108.825], ["M9", 182.101, 111.325], ["M9", 182.101, 113.825], ["M9", 182.101, 116.325], ["M9", 182.101, 118.825], ["M9", 182.101, 121.325], ["M9", 182.101, 123.825], ["M9", 182.101, 126.325], ["M9", 182.101, 128.825], ["M9", 175.851, 108.825], ["M9", 175.851, 111.325], ["M9", 175.851, 113.825], ["M9", 175.851, 116.325], ["M9", 175.851, 118.825], ["M9", 175.851, 121.325], ["M9", 175.851, 123.825], ["M9", 175.851, 126.325], ["M9", 175.851, 128.825], ["M9", 169.601, 108.825], ["M9", 169.601, 111.325], ["M9", 169.601, 113.825], ["M9", 169.601, 116.325], ["M9", 169.601, 118.825], ["M9", 169.601, 121.325], ["M9", 169.601, 123.825], ["M9", 169.601, 126.325], ["M9", 169.601, 128.825], ["M9", 232.101, 58.825], ["M9", 232.101, 61.325], ["M9", 232.101, 63.825], ["M9", 232.101, 66.325], ["M9", 232.101, 68.825], ["M9", 232.101, 71.325], ["M9", 232.101, 73.825], ["M9", 232.101, 76.325], ["M9", 232.101, 78.825], ["M9", 225.851, 58.825], ["M9", 225.851, 61.325], ["M9", 225.851, 63.825], ["M9", 225.851, 66.325], ["M9", 225.851, 68.825], ["M9", 225.851, 71.325], ["M9", 225.851, 73.825], ["M9", 225.851, 76.325], ["M9", 225.851, 78.825], ["M9", 219.601, 58.825], ["M9", 219.601, 61.325], ["M9", 219.601, 63.825], ["M9", 219.601, 66.325], ["M9", 219.601, 68.825], ["M9", 219.601, 71.325], ["M9", 219.601, 73.825], ["M9", 219.601, 76.325], ["M9", 219.601, 78.825], ["M9", 232.101, 158.825], ["M9", 232.101, 161.325], ["M9", 232.101, 163.825], ["M9", 232.101, 166.325], ["M9", 232.101, 168.825], ["M9", 232.101, 171.325], ["M9", 232.101, 173.825], ["M9", 232.101, 176.325], ["M9", 232.101, 178.825], ["M9", 225.851, 158.825], ["M9", 225.851, 161.325], ["M9", 225.851, 163.825], ["M9", 225.851, 166.325], ["M9", 225.851, 168.825], ["M9", 225.851, 171.325], ["M9", 225.851, 173.825], ["M9", 225.851, 176.325], ["M9", 225.851, 178.825], ["M9", 219.601, 158.825], ["M9", 219.601, 161.325], ["M9", 219.601, 163.825], ["M9", 219.601, 166.325], ["M9", 219.601, 168.825], ["M9", 219.601, 171.325], ["M9", 219.601, 173.825], ["M9", 219.601, 176.325], ["M9", 219.601, 178.825], ["M9", 282.101, 8.825], ["M9", 282.101, 11.325], ["M9", 282.101, 13.825], ["M9", 282.101, 16.325], ["M9", 282.101, 18.825], ["M9", 282.101, 21.325], ["M9", 282.101, 23.825], ["M9", 282.101, 26.325], ["M9", 282.101, 28.825], ["M9", 275.851, 8.825], ["M9", 275.851, 11.325], ["M9", 275.851, 13.825], ["M9", 275.851, 16.325], ["M9", 275.851, 18.825], ["M9", 275.851, 21.325], ["M9", 275.851, 23.825], ["M9", 275.851, 26.325], ["M9", 275.851, 28.825], ["M9", 269.601, 8.825], ["M9", 269.601, 11.325], ["M9", 269.601, 13.825], ["M9", 269.601, 16.325], ["M9", 269.601, 18.825], ["M9", 269.601, 21.325], ["M9", 269.601, 23.825], ["M9", 269.601, 26.325], ["M9", 269.601, 28.825], ["M9", 282.101, 108.825], ["M9", 282.101, 111.325], ["M9", 282.101, 113.825], ["M9", 282.101, 116.325], ["M9", 282.101, 118.825], ["M9", 282.101, 121.325], ["M9", 282.101, 123.825], ["M9", 282.101, 126.325], ["M9", 282.101, 128.825], ["M9", 275.851, 108.825], ["M9", 275.851, 111.325], ["M9", 275.851, 113.825], ["M9", 275.851, 116.325], ["M9", 275.851, 118.825], ["M9", 275.851, 121.325], ["M9", 275.851, 123.825], ["M9", 275.851, 126.325], ["M9", 275.851, 128.825], ["M9", 269.601, 108.825], ["M9", 269.601, 111.325], ["M9", 269.601, 113.825], ["M9", 269.601, 116.325], ["M9", 269.601, 118.825], ["M9", 269.601, 121.325], ["M9", 269.601, 123.825], ["M9", 269.601, 126.325], ["M9", 269.601, 128.825]]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted at its port and released through the two-flop synchronizer of its own domain"

# Configuration handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.cfg_loaded", "u_frame_ctrl.busy", "u_frame_ctrl.st_done_toggle"]
reason = "commit request and acknowledge, and the loaded, busy and frame-done status of the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.committed"]
reason = "the committed set is stable from the rise of the request until the synchronized acknowledge, and the core captures it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.st_done_err"]
reason = "the error bits are stable from the toggle of st_done_toggle on, and the register file reads them only after the synchronized toggle"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = [
  "rd_rdata[0]", "rd_rdata[1]", "rd_rdata[2]", "rd_rdata[3]", "rd_rdata[4]", "rd_rdata[5]", "rd_rdata[16]", "rd_rdata[17]",
  "rd_rdata[18]", "rd_rdata[19]", "rd_rdata[20]", "rd_rdata[21]", "rd_rdata[32]", "rd_rdata[33]", "rd_rdata[34]", "rd_rdata[35]",
  "rd_rdata[36]", "rd_rdata[37]", "rd_rdata[48]", "rd_rdata[49]", "rd_rdata[50]", "rd_rdata[51]", "rd_rdata[52]", "rd_rdata[53]",
  "rd_rdata[64]", "rd_rdata[65]", "rd_rdata[66]", "rd_rdata[67]", "rd_rdata[68]", "rd_rdata[69]", "rd_rdata[80]", "rd_rdata[81]",
  "rd_rdata[82]", "rd_rdata[83]", "rd_rdata[84]", "rd_rdata[85]", "rd_rdata[96]", "rd_rdata[97]", "rd_rdata[98]", "rd_rdata[99]",
  "rd_rdata[100]", "rd_rdata[101]", "rd_rdata[112]", "rd_rdata[113]", "rd_rdata[114]", "rd_rdata[115]", "rd_rdata[116]", "rd_rdata[117]",
  "rd_rdata[128]", "rd_rdata[129]", "rd_rdata[130]", "rd_rdata[131]", "rd_rdata[132]", "rd_rdata[133]", "rd_rdata[144]", "rd_rdata[145]",
  "rd_rdata[146]", "rd_rdata[147]", "rd_rdata[148]", "rd_rdata[149]", "rd_rdata[160]", "rd_rdata[161]", "rd_rdata[162]", "rd_rdata[163]",
  "rd_rdata[164]", "rd_rdata[165]", "rd_rdata[176]", "rd_rdata[177]", "rd_rdata[178]", "rd_rdata[179]", "rd_rdata[180]", "rd_rdata[181]",
  "rd_rdata[192]", "rd_rdata[193]", "rd_rdata[194]", "rd_rdata[195]", "rd_rdata[196]", "rd_rdata[197]", "rd_rdata[208]", "rd_rdata[209]",
  "rd_rdata[210]", "rd_rdata[211]", "rd_rdata[212]", "rd_rdata[213]", "rd_rdata[224]", "rd_rdata[225]", "rd_rdata[226]", "rd_rdata[227]",
  "rd_rdata[228]", "rd_rdata[229]", "rd_rdata[240]", "rd_rdata[241]", "rd_rdata[242]", "rd_rdata[243]", "rd_rdata[244]", "rd_rdata[245]"
]
reason = "bits 5:0 of each 16-bit sample container of a read beat are ignored"

[[allow]]
what = "unread_input"
names = ["rd_rid[1]", "rd_rid[2]", "rd_rid[3]", "rd_rlast"]
reason = "only IDs 0 and 1 are issued, and the read master counts beats instead of using the last flag"

[[allow]]
what = "unread_input"
names = ["rd_rresp[0]", "wr_bresp[0]", "wr_bid"]
reason = "bit 1 of a response tells SLVERR and DECERR from OKAY, and write response IDs are not checked"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word wide, so the byte address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan data where a chain passes from one clock tree to the other"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["rd_arsize", "rd_arburst", "wr_awid", "wr_awlen", "wr_awsize", "wr_awburst", "wr_wstrb"]
reason = "every read burst is INCR of 32-byte beats, and every write burst is two full 32-byte beats of ID 0"

# Port budgets beyond the specification's
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
