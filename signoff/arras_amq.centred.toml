# ============================================================================
# arras_amq.centred.toml  Bump sources of the centred top floorplan
# ============================================================================

# Bump grid on M9: each rail's pads stand 40 um apart both ways, VDD at
# x = 16 + 40i and VSS at x = 36 + 40i, at y = 15 + 40j, and each pad feeds
# the three M9 straps under it. Only the pads within this die are listed.
[power]
sources.VDD = [
  ["M9", 12.0, 15.0], ["M9", 12.0, 55.0], ["M9", 12.0, 95.0], ["M9", 12.0, 135.0], ["M9", 12.0, 175.0],
  ["M9", 16.0, 15.0], ["M9", 16.0, 55.0], ["M9", 16.0, 95.0], ["M9", 16.0, 135.0], ["M9", 16.0, 175.0],
  ["M9", 20.0, 15.0], ["M9", 20.0, 55.0], ["M9", 20.0, 95.0], ["M9", 20.0, 135.0], ["M9", 20.0, 175.0],
  ["M9", 52.0, 15.0], ["M9", 52.0, 55.0], ["M9", 52.0, 95.0], ["M9", 52.0, 135.0], ["M9", 52.0, 175.0],
  ["M9", 56.0, 15.0], ["M9", 56.0, 55.0], ["M9", 56.0, 95.0], ["M9", 56.0, 135.0], ["M9", 56.0, 175.0],
  ["M9", 60.0, 15.0], ["M9", 60.0, 55.0], ["M9", 60.0, 95.0], ["M9", 60.0, 135.0], ["M9", 60.0, 175.0],
  ["M9", 92.0, 15.0], ["M9", 92.0, 55.0], ["M9", 92.0, 95.0], ["M9", 92.0, 135.0], ["M9", 92.0, 175.0],
  ["M9", 96.0, 15.0], ["M9", 96.0, 55.0], ["M9", 96.0, 95.0], ["M9", 96.0, 135.0], ["M9", 96.0, 175.0],
  ["M9", 100.0, 15.0], ["M9", 100.0, 55.0], ["M9", 100.0, 95.0], ["M9", 100.0, 135.0], ["M9", 100.0, 175.0],
  ["M9", 132.0, 15.0], ["M9", 132.0, 55.0], ["M9", 132.0, 95.0], ["M9", 132.0, 135.0], ["M9", 132.0, 175.0],
  ["M9", 136.0, 15.0], ["M9", 136.0, 55.0], ["M9", 136.0, 95.0], ["M9", 136.0, 135.0], ["M9", 136.0, 175.0],
  ["M9", 140.0, 15.0], ["M9", 140.0, 55.0], ["M9", 140.0, 95.0], ["M9", 140.0, 135.0], ["M9", 140.0, 175.0],
  ["M9", 172.0, 15.0], ["M9", 172.0, 55.0], ["M9", 172.0, 95.0], ["M9", 172.0, 135.0], ["M9", 172.0, 175.0],
  ["M9", 176.0, 15.0], ["M9", 176.0, 55.0], ["M9", 176.0, 95.0], ["M9", 176.0, 135.0], ["M9", 176.0, 175.0],
  ["M9", 180.0, 15.0], ["M9", 180.0, 55.0], ["M9", 180.0, 95.0], ["M9", 180.0, 135.0], ["M9", 180.0, 175.0],
  ["M9", 212.0, 15.0], ["M9", 212.0, 55.0], ["M9", 212.0, 95.0], ["M9", 212.0, 135.0], ["M9", 212.0, 175.0],
  ["M9", 216.0, 15.0], ["M9", 216.0, 55.0], ["M9", 216.0, 95.0], ["M9", 216.0, 135.0], ["M9", 216.0, 175.0],
  ["M9", 220.0, 15.0], ["M9", 220.0, 55.0], ["M9", 220.0, 95.0], ["M9", 220.0, 135.0], ["M9", 220.0, 175.0],
  ["M9", 252.0, 15.0], ["M9", 252.0, 55.0], ["M9", 252.0, 95.0], ["M9", 252.0, 135.0], ["M9", 252.0, 175.0],
  ["M9", 256.0, 15.0], ["M9", 256.0, 55.0], ["M9", 256.0, 95.0], ["M9", 256.0, 135.0], ["M9", 256.0, 175.0],
  ["M9", 260.0, 15.0], ["M9", 260.0, 55.0], ["M9", 260.0, 95.0], ["M9", 260.0, 135.0], ["M9", 260.0, 175.0],
  ["M9", 292.0, 15.0], ["M9", 292.0, 55.0], ["M9", 292.0, 95.0], ["M9", 292.0, 135.0], ["M9", 292.0, 175.0],
  ["M9", 296.0, 15.0], ["M9", 296.0, 55.0], ["M9", 296.0, 95.0], ["M9", 296.0, 135.0], ["M9", 296.0, 175.0],
  ["M9", 300.0, 15.0], ["M9", 300.0, 55.0], ["M9", 300.0, 95.0], ["M9", 300.0, 135.0], ["M9", 300.0, 175.0],
  ["M9", 332.0, 15.0], ["M9", 332.0, 55.0], ["M9", 332.0, 95.0], ["M9", 332.0, 135.0], ["M9", 332.0, 175.0],
  ["M9", 336.0, 15.0], ["M9", 336.0, 55.0], ["M9", 336.0, 95.0], ["M9", 336.0, 135.0], ["M9", 336.0, 175.0],
  ["M9", 340.0, 15.0], ["M9", 340.0, 55.0], ["M9", 340.0, 95.0], ["M9", 340.0, 135.0], ["M9", 340.0, 175.0],
  ["M9", 372.0, 15.0], ["M9", 372.0, 55.0], ["M9", 372.0, 95.0], ["M9", 372.0, 135.0], ["M9", 372.0, 175.0],
  ["M9", 376.0, 15.0], ["M9", 376.0, 55.0], ["M9", 376.0, 95.0], ["M9", 376.0, 135.0], ["M9", 376.0, 175.0],
  ["M9", 380.0, 15.0], ["M9", 380.0, 55.0], ["M9", 380.0, 95.0], ["M9", 380.0, 135.0], ["M9", 380.0, 175.0],
]
sources.VSS = [
  ["M9", 32.0, 15.0], ["M9", 32.0, 55.0], ["M9", 32.0, 95.0], ["M9", 32.0, 135.0], ["M9", 32.0, 175.0],
  ["M9", 36.0, 15.0], ["M9", 36.0, 55.0], ["M9", 36.0, 95.0], ["M9", 36.0, 135.0], ["M9", 36.0, 175.0],
  ["M9", 40.0, 15.0], ["M9", 40.0, 55.0], ["M9", 40.0, 95.0], ["M9", 40.0, 135.0], ["M9", 40.0, 175.0],
  ["M9", 72.0, 15.0], ["M9", 72.0, 55.0], ["M9", 72.0, 95.0], ["M9", 72.0, 135.0], ["M9", 72.0, 175.0],
  ["M9", 76.0, 15.0], ["M9", 76.0, 55.0], ["M9", 76.0, 95.0], ["M9", 76.0, 135.0], ["M9", 76.0, 175.0],
  ["M9", 80.0, 15.0], ["M9", 80.0, 55.0], ["M9", 80.0, 95.0], ["M9", 80.0, 135.0], ["M9", 80.0, 175.0],
  ["M9", 112.0, 15.0], ["M9", 112.0, 55.0], ["M9", 112.0, 95.0], ["M9", 112.0, 135.0], ["M9", 112.0, 175.0],
  ["M9", 116.0, 15.0], ["M9", 116.0, 55.0], ["M9", 116.0, 95.0], ["M9", 116.0, 135.0], ["M9", 116.0, 175.0],
  ["M9", 120.0, 15.0], ["M9", 120.0, 55.0], ["M9", 120.0, 95.0], ["M9", 120.0, 135.0], ["M9", 120.0, 175.0],
  ["M9", 152.0, 15.0], ["M9", 152.0, 55.0], ["M9", 152.0, 95.0], ["M9", 152.0, 135.0], ["M9", 152.0, 175.0],
  ["M9", 156.0, 15.0], ["M9", 156.0, 55.0], ["M9", 156.0, 95.0], ["M9", 156.0, 135.0], ["M9", 156.0, 175.0],
  ["M9", 160.0, 15.0], ["M9", 160.0, 55.0], ["M9", 160.0, 95.0], ["M9", 160.0, 135.0], ["M9", 160.0, 175.0],
  ["M9", 192.0, 15.0], ["M9", 192.0, 55.0], ["M9", 192.0, 95.0], ["M9", 192.0, 135.0], ["M9", 192.0, 175.0],
  ["M9", 196.0, 15.0], ["M9", 196.0, 55.0], ["M9", 196.0, 95.0], ["M9", 196.0, 135.0], ["M9", 196.0, 175.0],
  ["M9", 200.0, 15.0], ["M9", 200.0, 55.0], ["M9", 200.0, 95.0], ["M9", 200.0, 135.0], ["M9", 200.0, 175.0],
  ["M9", 232.0, 15.0], ["M9", 232.0, 55.0], ["M9", 232.0, 95.0], ["M9", 232.0, 135.0], ["M9", 232.0, 175.0],
  ["M9", 236.0, 15.0], ["M9", 236.0, 55.0], ["M9", 236.0, 95.0], ["M9", 236.0, 135.0], ["M9", 236.0, 175.0],
  ["M9", 240.0, 15.0], ["M9", 240.0, 55.0], ["M9", 240.0, 95.0], ["M9", 240.0, 135.0], ["M9", 240.0, 175.0],
  ["M9", 272.0, 15.0], ["M9", 272.0, 55.0], ["M9", 272.0, 95.0], ["M9", 272.0, 135.0], ["M9", 272.0, 175.0],
  ["M9", 276.0, 15.0], ["M9", 276.0, 55.0], ["M9", 276.0, 95.0], ["M9", 276.0, 135.0], ["M9", 276.0, 175.0],
  ["M9", 280.0, 15.0], ["M9", 280.0, 55.0], ["M9", 280.0, 95.0], ["M9", 280.0, 135.0], ["M9", 280.0, 175.0],
  ["M9", 312.0, 15.0], ["M9", 312.0, 55.0], ["M9", 312.0, 95.0], ["M9", 312.0, 135.0], ["M9", 312.0, 175.0],
  ["M9", 316.0, 15.0], ["M9", 316.0, 55.0], ["M9", 316.0, 95.0], ["M9", 316.0, 135.0], ["M9", 316.0, 175.0],
  ["M9", 320.0, 15.0], ["M9", 320.0, 55.0], ["M9", 320.0, 95.0], ["M9", 320.0, 135.0], ["M9", 320.0, 175.0],
  ["M9", 352.0, 15.0], ["M9", 352.0, 55.0], ["M9", 352.0, 95.0], ["M9", 352.0, 135.0], ["M9", 352.0, 175.0],
  ["M9", 356.0, 15.0], ["M9", 356.0, 55.0], ["M9", 356.0, 95.0], ["M9", 356.0, 135.0], ["M9", 356.0, 175.0],
  ["M9", 360.0, 15.0], ["M9", 360.0, 55.0], ["M9", 360.0, 95.0], ["M9", 360.0, 135.0], ["M9", 360.0, 175.0],
]
