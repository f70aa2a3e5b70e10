# written by make tile-feed-points from flow/tile/feed_points.tcl on the tile's floorplan
[power]
sources.VDD = [
  ["M6", 2.500, 3.964],
  ["M6", 2.500, 14.364],
  ["M6", 2.500, 24.764],
  ["M6", 2.500, 35.164],
  ["M6", 2.500, 45.564],
  ["M6", 2.500, 55.964],
  ["M6", 2.500, 66.364],
  ["M6", 2.500, 76.764],
  ["M6", 2.500, 87.164],
  ["M6", 12.500, 3.964],
  ["M6", 12.500, 14.364],
  ["M6", 12.500, 24.764],
  ["M6", 12.500, 35.164],
  ["M6", 12.500, 45.564],
  ["M6", 12.500, 55.964],
  ["M6", 12.500, 66.364],
  ["M6", 12.500, 76.764],
  ["M6", 12.500, 87.164],
  ["M6", 22.500, 3.964],
  ["M6", 22.500, 14.364],
  ["M6", 22.500, 24.764],
  ["M6", 22.500, 35.164],
  ["M6", 22.500, 45.564],
  ["M6", 22.500, 55.964],
  ["M6", 22.500, 66.364],
  ["M6", 22.500, 76.764],
  ["M6", 22.500, 87.164],
  ["M6", 32.500, 3.964],
  ["M6", 32.500, 14.364],
  ["M6", 32.500, 24.764],
  ["M6", 32.500, 35.164],
  ["M6", 32.500, 45.564],
  ["M6", 32.500, 55.964],
  ["M6", 32.500, 66.364],
  ["M6", 32.500, 76.764],
  ["M6", 32.500, 87.164],
  ["M6", 42.500, 3.964],
  ["M6", 42.500, 14.364],
  ["M6", 42.500, 24.764],
  ["M6", 42.500, 35.164],
  ["M6", 42.500, 45.564],
  ["M6", 42.500, 55.964],
  ["M6", 42.500, 66.364],
  ["M6", 42.500, 76.764],
  ["M6", 42.500, 87.164],
  ["M6", 52.500, 3.964],
  ["M6", 52.500, 14.364],
  ["M6", 52.500, 24.764],
  ["M6", 52.500, 35.164],
  ["M6", 52.500, 45.564],
  ["M6", 52.500, 55.964],
  ["M6", 52.500, 66.364],
  ["M6", 52.500, 76.764],
  ["M6", 52.500, 87.164],
  ["M6", 62.500, 3.964],
  ["M6", 62.500, 14.364],
  ["M6", 62.500, 24.764],
  ["M6", 62.500, 35.164],
  ["M6", 62.500, 45.564],
  ["M6", 62.500, 55.964],
  ["M6", 62.500, 66.364],
  ["M6", 62.500, 76.764],
  ["M6", 62.500, 87.164],
  ["M6", 72.500, 3.964],
  ["M6", 72.500, 14.364],
  ["M6", 72.500, 24.764],
  ["M6", 72.500, 35.164],
  ["M6", 72.500, 45.564],
  ["M6", 72.500, 55.964],
  ["M6", 72.500, 66.364],
  ["M6", 72.500, 76.764],
  ["M6", 72.500, 87.164],
  ["M6", 82.500, 3.964],
  ["M6", 82.500, 14.364],
  ["M6", 82.500, 24.764],
  ["M6", 82.500, 35.164],
  ["M6", 82.500, 45.564],
  ["M6", 82.500, 55.964],
  ["M6", 82.500, 66.364],
  ["M6", 82.500, 76.764],
  ["M6", 82.500, 87.164],
  ["M6", 92.500, 3.964],
  ["M6", 92.500, 14.364],
  ["M6", 92.500, 24.764],
  ["M6", 92.500, 35.164],
  ["M6", 92.500, 45.564],
  ["M6", 92.500, 55.964],
  ["M6", 92.500, 66.364],
  ["M6", 92.500, 76.764],
  ["M6", 92.500, 87.164]
]
sources.VSS = [
  ["M6", 7.500, 3.580],
  ["M6", 7.500, 13.980],
  ["M6", 7.500, 24.380],
  ["M6", 7.500, 34.780],
  ["M6", 7.500, 45.180],
  ["M6", 7.500, 55.580],
  ["M6", 7.500, 65.980],
  ["M6", 7.500, 76.380],
  ["M6", 7.500, 86.780],
  ["M6", 17.500, 3.580],
  ["M6", 17.500, 13.980],
  ["M6", 17.500, 24.380],
  ["M6", 17.500, 34.780],
  ["M6", 17.500, 45.180],
  ["M6", 17.500, 55.580],
  ["M6", 17.500, 65.980],
  ["M6", 17.500, 76.380],
  ["M6", 17.500, 86.780],
  ["M6", 27.500, 3.580],
  ["M6", 27.500, 13.980],
  ["M6", 27.500, 24.380],
  ["M6", 27.500, 34.780],
  ["M6", 27.500, 45.180],
  ["M6", 27.500, 55.580],
  ["M6", 27.500, 65.980],
  ["M6", 27.500, 76.380],
  ["M6", 27.500, 86.780],
  ["M6", 37.500, 3.580],
  ["M6", 37.500, 13.980],
  ["M6", 37.500, 24.380],
  ["M6", 37.500, 34.780],
  ["M6", 37.500, 45.180],
  ["M6", 37.500, 55.580],
  ["M6", 37.500, 65.980],
  ["M6", 37.500, 76.380],
  ["M6", 37.500, 86.780],
  ["M6", 47.500, 3.580],
  ["M6", 47.500, 13.980],
  ["M6", 47.500, 24.380],
  ["M6", 47.500, 34.780],
  ["M6", 47.500, 45.180],
  ["M6", 47.500, 55.580],
  ["M6", 47.500, 65.980],
  ["M6", 47.500, 76.380],
  ["M6", 47.500, 86.780],
  ["M6", 57.500, 3.580],
  ["M6", 57.500, 13.980],
  ["M6", 57.500, 24.380],
  ["M6", 57.500, 34.780],
  ["M6", 57.500, 45.180],
  ["M6", 57.500, 55.580],
  ["M6", 57.500, 65.980],
  ["M6", 57.500, 76.380],
  ["M6", 57.500, 86.780],
  ["M6", 67.500, 3.580],
  ["M6", 67.500, 13.980],
  ["M6", 67.500, 24.380],
  ["M6", 67.500, 34.780],
  ["M6", 67.500, 45.180],
  ["M6", 67.500, 55.580],
  ["M6", 67.500, 65.980],
  ["M6", 67.500, 76.380],
  ["M6", 67.500, 86.780],
  ["M6", 77.500, 3.580],
  ["M6", 77.500, 13.980],
  ["M6", 77.500, 24.380],
  ["M6", 77.500, 34.780],
  ["M6", 77.500, 45.180],
  ["M6", 77.500, 55.580],
  ["M6", 77.500, 65.980],
  ["M6", 77.500, 76.380],
  ["M6", 77.500, 86.780],
  ["M6", 87.500, 3.580],
  ["M6", 87.500, 13.980],
  ["M6", 87.500, 24.380],
  ["M6", 87.500, 34.780],
  ["M6", 87.500, 45.180],
  ["M6", 87.500, 55.580],
  ["M6", 87.500, 65.980],
  ["M6", 87.500, 76.380],
  ["M6", 87.500, 86.780]
]
