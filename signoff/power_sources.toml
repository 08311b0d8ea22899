# bump feed points, written by scripts/power_sources.py from the final database
[power]
sources.VDD_SNS = [["M9", 118.852, 85.56], ["M9", 118.852, 87.56], ["M9", 118.852, 89.56], ["M9", 118.852, 91.56]]
sources.VDD = [["M9", 40.272, 1.56], ["M9", 40.272, 3.56], ["M9", 40.272, 5.56], ["M9", 40.272, 7.56], ["M9", 40.272, 9.56], ["M9", 40.272, 11.56], ["M9", 40.272, 13.56], ["M9", 40.272, 15.56], ["M9", 32.414, 1.56], ["M9", 32.414, 3.56], ["M9", 32.414, 5.56], ["M9", 32.414, 7.56], ["M9", 32.414, 9.56], ["M9", 32.414, 11.56], ["M9", 32.414, 13.56], ["M9", 32.414, 15.56], ["M9", 40.272, 41.56], ["M9", 40.272, 43.56], ["M9", 40.272, 45.56], ["M9", 40.272, 47.56], ["M9", 40.272, 49.56], ["M9", 40.272, 51.56], ["M9", 40.272, 53.56], ["M9", 40.272, 55.56], ["M9", 32.414, 41.56], ["M9", 32.414, 43.56], ["M9", 32.414, 45.56], ["M9", 32.414, 47.56], ["M9", 32.414, 49.56], ["M9", 32.414, 51.56], ["M9", 32.414, 53.56], ["M9", 32.414, 55.56], ["M9", 40.272, 81.56], ["M9", 40.272, 83.56], ["M9", 40.272, 85.56], ["M9", 40.272, 87.56], ["M9", 40.272, 89.56], ["M9", 40.272, 91.56], ["M9", 40.272, 93.56], ["M9", 40.272, 95.56], ["M9", 32.414, 81.56], ["M9", 32.414, 83.56], ["M9", 32.414, 85.56], ["M9", 32.414, 87.56], ["M9", 32.414, 89.56], ["M9", 32.414, 91.56], ["M9", 32.414, 93.56], ["M9", 32.414, 95.56], ["M9", 40.272, 121.56], ["M9", 40.272, 123.56], ["M9", 40.272, 125.56], ["M9", 40.272, 127.56], ["M9", 40.272, 129.56], ["M9", 40.272, 131.56], ["M9", 40.272, 133.56], ["M9", 40.272, 135.56], ["M9", 32.414, 121.56], ["M9", 32.414, 123.56], ["M9", 32.414, 125.56], ["M9", 32.414, 127.56], ["M9", 32.414, 129.56], ["M9", 32.414, 131.56], ["M9", 32.414, 133.56], ["M9", 32.414, 135.56], ["M9", 79.562, 1.56], ["M9", 79.562, 3.56], ["M9", 79.562, 5.56], ["M9", 79.562, 7.56], ["M9", 79.562, 9.56], ["M9", 79.562, 11.56], ["M9", 79.562, 13.56], ["M9", 79.562, 15.56], ["M9", 71.704, 1.56], ["M9", 71.704, 3.56], ["M9", 71.704, 5.56], ["M9", 71.704, 7.56], ["M9", 71.704, 9.56], ["M9", 71.704, 11.56], ["M9", 71.704, 13.56], ["M9", 71.704, 15.56], ["M9", 79.562, 41.56], ["M9", 79.562, 43.56], ["M9", 79.562, 45.56], ["M9", 79.562, 47.56], ["M9", 79.562, 49.56], ["M9", 79.562, 51.56], ["M9", 79.562, 53.56], ["M9", 79.562, 55.56], ["M9", 71.704, 41.56], ["M9", 71.704, 43.56], ["M9", 71.704, 45.56], ["M9", 71.704, 47.56], ["M9", 71.704, 49.56], ["M9", 71.704, 51.56], ["M9", 71.704, 53.56], ["M9", 71.704, 55.56], ["M9", 79.562, 81.56], ["M9", 79.562, 83.56], ["M9", 79.562, 85.56], ["M9", 79.562, 87.56], ["M9", 79.562, 89.56], ["M9", 79.562, 91.56], ["M9", 79.562, 93.56], ["M9", 79.562, 95.56], ["M9", 71.704, 81.56], ["M9", 71.704, 83.56], ["M9", 71.704, 85.56], ["M9", 71.704, 87.56], ["M9", 71.704, 89.56], ["M9", 71.704, 91.56], ["M9", 71.704, 93.56], ["M9", 71.704, 95.56], ["M9", 79.562, 121.56], ["M9", 79.562, 123.56], ["M9", 79.562, 125.56], ["M9", 79.562, 127.56], ["M9", 79.562, 129.56], ["M9", 79.562, 131.56], ["M9", 79.562, 133.56], ["M9", 79.562, 135.56], ["M9", 71.704, 121.56], ["M9", 71.704, 123.56], ["M9", 71.704, 125.56], ["M9", 71.704, 127.56], ["M9", 71.704, 129.56], ["M9", 71.704, 131.56], ["M9", 71.704, 133.56], ["M9", 71.704, 135.56], ["M9", 126.71, 1.56], ["M9", 126.71, 3.56], ["M9", 126.71, 5.56], ["M9", 126.71, 7.56], ["M9", 126.71, 9.56], ["M9", 126.71, 11.56], ["M9", 126.71, 13.56], ["M9", 126.71, 15.56], ["M9", 118.852, 1.56], ["M9", 118.852, 3.56], ["M9", 118.852, 5.56], ["M9", 118.852, 7.56], ["M9", 118.852, 9.56], ["M9", 118.852, 11.56], ["M9", 118.852, 13.56], ["M9", 118.852, 15.56], ["M9", 110.994, 1.56], ["M9", 110.994, 3.56], ["M9", 110.994, 5.56], ["M9", 110.994, 7.56], ["M9", 110.994, 9.56], ["M9", 110.994, 11.56], ["M9", 110.994, 13.56], ["M9", 110.994, 15.56], ["M9", 126.71, 41.56], ["M9", 126.71, 43.56], ["M9", 126.71, 45.56], ["M9", 126.71, 47.56], ["M9", 126.71, 49.56], ["M9", 126.71, 51.56], ["M9", 126.71, 53.56], ["M9", 126.71, 55.56], ["M9", 118.852, 41.56], ["M9", 118.852, 43.56], ["M9", 118.852, 45.56], ["M9", 118.852, 47.56], ["M9", 118.852, 49.56], ["M9", 118.852, 51.56], ["M9", 118.852, 53.56], ["M9", 118.852, 55.56], ["M9", 110.994, 41.56], ["M9", 110.994, 43.56], ["M9", 110.994, 45.56], ["M9", 110.994, 47.56], ["M9", 110.994, 49.56], ["M9", 110.994, 51.56], ["M9", 110.994, 53.56], ["M9", 110.994, 55.56], ["M9", 126.71, 121.56], ["M9", 126.71, 123.56], ["M9", 126.71, 125.56], ["M9", 126.71, 127.56], ["M9", 126.71, 129.56], ["M9", 126.71, 131.56], ["M9", 126.71, 133.56], ["M9", 126.71, 135.56], ["M9", 118.852, 121.56], ["M9", 118.852, 123.56], ["M9", 118.852, 125.56], ["M9", 118.852, 127.56], ["M9", 118.852, 129.56], ["M9", 118.852, 131.56], ["M9", 118.852, 133.56], ["M9", 118.852, 135.56], ["M9", 110.994, 121.56], ["M9", 110.994, 123.56], ["M9", 110.994, 125.56], ["M9", 110.994, 127.56], ["M9", 110.994, 129.56], ["M9", 110.994, 131.56], ["M9", 110.994, 133.56], ["M9", 110.994, 135.56], ["M9", 166, 1.56], ["M9", 166, 3.56], ["M9", 166, 5.56], ["M9", 166, 7.56], ["M9", 166, 9.56], ["M9", 166, 11.56], ["M9", 166, 13.56], ["M9", 166, 15.56], ["M9", 158.142, 1.56], ["M9", 158.142, 3.56], ["M9", 158.142, 5.56], ["M9", 158.142, 7.56], ["M9", 158.142, 9.56], ["M9", 158.142, 11.56], ["M9", 158.142, 13.56], ["M9", 158.142, 15.56], ["M9", 166, 41.56], ["M9", 166, 43.56], ["M9", 166, 45.56], ["M9", 166, 47.56], ["M9", 166, 49.56], ["M9", 166, 51.56], ["M9", 166, 53.56], ["M9", 166, 55.56], ["M9", 158.142, 41.56], ["M9", 158.142, 43.56], ["M9", 158.142, 45.56], ["M9", 158.142, 47.56], ["M9", 158.142, 49.56], ["M9", 158.142, 51.56], ["M9", 158.142, 53.56], ["M9", 158.142, 55.56], ["M9", 166, 81.56], ["M9", 166, 83.56], ["M9", 166, 85.56], ["M9", 166, 87.56], ["M9", 166, 89.56], ["M9", 166, 91.56], ["M9", 166, 93.56], ["M9", 166, 95.56], ["M9", 158.142, 81.56], ["M9", 158.142, 83.56], ["M9", 158.142, 85.56], ["M9", 158.142, 87.56], ["M9", 158.142, 89.56], ["M9", 158.142, 91.56], ["M9", 158.142, 93.56], ["M9", 158.142, 95.56], ["M9", 166, 121.56], ["M9", 166, 123.56], ["M9", 166, 125.56], ["M9", 166, 127.56], ["M9", 166, 129.56], ["M9", 166, 131.56], ["M9", 166, 133.56], ["M9", 166, 135.56], ["M9", 158.142, 121.56], ["M9", 158.142, 123.56], ["M9", 158.142, 125.56], ["M9", 158.142, 127.56], ["M9", 158.142, 129.56], ["M9", 158.142, 131.56], ["M9", 158.142, 133.56], ["M9", 158.142, 135.56], ["M9", 205.29, 1.56], ["M9", 205.29, 3.56], ["M9", 205.29, 5.56], ["M9", 205.29, 7.56], ["M9", 205.29, 9.56], ["M9", 205.29, 11.56], ["M9", 205.29, 13.56], ["M9", 205.29, 15.56], ["M9", 197.432, 1.56], ["M9", 197.432, 3.56], ["M9", 197.432, 5.56], ["M9", 197.432, 7.56], ["M9", 197.432, 9.56], ["M9", 197.432, 11.56], ["M9", 197.432, 13.56], ["M9", 197.432, 15.56], ["M9", 205.29, 41.56], ["M9", 205.29, 43.56], ["M9", 205.29, 45.56], ["M9", 205.29, 47.56], ["M9", 205.29, 49.56], ["M9", 205.29, 51.56], ["M9", 205.29, 53.56], ["M9", 205.29, 55.56], ["M9", 197.432, 41.56], ["M9", 197.432, 43.56], ["M9", 197.432, 45.56], ["M9", 197.432, 47.56], ["M9", 197.432, 49.56], ["M9", 197.432, 51.56], ["M9", 197.432, 53.56], ["M9", 197.432, 55.56], ["M9", 205.29, 81.56], ["M9", 205.29, 83.56], ["M9", 205.29, 85.56], ["M9", 205.29, 87.56], ["M9", 205.29, 89.56], ["M9", 205.29, 91.56], ["M9", 205.29, 93.56], ["M9", 205.29, 95.56], ["M9", 197.432, 81.56], ["M9", 197.432, 83.56], ["M9", 197.432, 85.56], ["M9", 197.432, 87.56], ["M9", 197.432, 89.56], ["M9", 197.432, 91.56], ["M9", 197.432, 93.56], ["M9", 197.432, 95.56], ["M9", 205.29, 121.56], ["M9", 205.29, 123.56], ["M9", 205.29, 125.56], ["M9", 205.29, 127.56], ["M9", 205.29, 129.56], ["M9", 205.29, 131.56], ["M9", 205.29, 133.56], ["M9", 205.29, 135.56], ["M9", 197.432, 121.56], ["M9", 197.432, 123.56], ["M9", 197.432, 125.56], ["M9", 197.432, 127.56], ["M9", 197.432, 129.56], ["M9", 197.432, 131.56], ["M9", 197.432, 133.56], ["M9", 197.432, 135.56], ["M9", 236.722, 1.56], ["M9", 236.722, 3.56], ["M9", 236.722, 5.56], ["M9", 236.722, 7.56], ["M9", 236.722, 9.56], ["M9", 236.722, 11.56], ["M9", 236.722, 13.56], ["M9", 236.722, 15.56], ["M9", 236.722, 41.56], ["M9", 236.722, 43.56], ["M9", 236.722, 45.56], ["M9", 236.722, 47.56], ["M9", 236.722, 49.56], ["M9", 236.722, 51.56], ["M9", 236.722, 53.56], ["M9", 236.722, 55.56], ["M9", 236.722, 81.56], ["M9", 236.722, 83.56], ["M9", 236.722, 85.56], ["M9", 236.722, 87.56], ["M9", 236.722, 89.56], ["M9", 236.722, 91.56], ["M9", 236.722, 93.56], ["M9", 236.722, 95.56], ["M9", 236.722, 121.56], ["M9", 236.722, 123.56], ["M9", 236.722, 125.56], ["M9", 236.722, 127.56], ["M9", 236.722, 129.56], ["M9", 236.722, 131.56], ["M9", 236.722, 133.56], ["M9", 236.722, 135.56]]
sources.VSS = [["M9", 19.298, 21.56], ["M9", 19.298, 23.56], ["M9", 19.298, 25.56], ["M9", 19.298, 27.56], ["M9", 19.298, 29.56], ["M9", 19.298, 31.56], ["M9", 19.298, 33.56], ["M9", 19.298, 35.56], ["M9", 11.44, 21.56], ["M9", 11.44, 23.56], ["M9", 11.44, 25.56], ["M9", 11.44, 27.56], ["M9", 11.44, 29.56], ["M9", 11.44, 31.56], ["M9", 11.44, 33.56], ["M9", 11.44, 35.56], ["M9", 19.298, 61.56], ["M9", 19.298, 63.56], ["M9", 19.298, 65.56], ["M9", 19.298, 67.56], ["M9", 19.298, 69.56], ["M9", 19.298, 71.56], ["M9", 19.298, 73.56], ["M9", 19.298, 75.56], ["M9", 11.44, 61.56], ["M9", 11.44, 63.56], ["M9", 11.44, 65.56], ["M9", 11.44, 67.56], ["M9", 11.44, 69.56], ["M9", 11.44, 71.56], ["M9", 11.44, 73.56], ["M9", 11.44, 75.56], ["M9", 19.298, 101.56], ["M9", 19.298, 103.56], ["M9", 19.298, 105.56], ["M9", 19.298, 107.56], ["M9", 19.298, 109.56], ["M9", 19.298, 111.56], ["M9", 19.298, 113.56], ["M9", 19.298, 115.56], ["M9", 11.44, 101.56], ["M9", 11.44, 103.56], ["M9", 11.44, 105.56], ["M9", 11.44, 107.56], ["M9", 11.44, 109.56], ["M9", 11.44, 111.56], ["M9", 11.44, 113.56], ["M9", 11.44, 115.56], ["M9", 19.298, 141.56], ["M9", 19.298, 143.56], ["M9", 19.298, 145.56], ["M9", 19.298, 147.56], ["M9", 19.298, 149.56], ["M9", 11.44, 141.56], ["M9", 11.44, 143.56], ["M9", 11.44, 145.56], ["M9", 11.44, 147.56], ["M9", 11.44, 149.56], ["M9", 66.446, 21.56], ["M9", 66.446, 23.56], ["M9", 66.446, 25.56], ["M9", 66.446, 27.56], ["M9", 66.446, 29.56], ["M9", 66.446, 31.56], ["M9", 66.446, 33.56], ["M9", 66.446, 35.56], ["M9", 58.588, 21.56], ["M9", 58.588, 23.56], ["M9", 58.588, 25.56], ["M9", 58.588, 27.56], ["M9", 58.588, 29.56], ["M9", 58.588, 31.56], ["M9", 58.588, 33.56], ["M9", 58.588, 35.56], ["M9", 66.446, 61.56], ["M9", 66.446, 63.56], ["M9", 66.446, 65.56], ["M9", 66.446, 67.56], ["M9", 66.446, 69.56], ["M9", 66.446, 71.56], ["M9", 66.446, 73.56], ["M9", 66.446, 75.56], ["M9", 58.588, 61.56], ["M9", 58.588, 63.56], ["M9", 58.588, 65.56], ["M9", 58.588, 67.56], ["M9", 58.588, 69.56], ["M9", 58.588, 71.56], ["M9", 58.588, 73.56], ["M9", 58.588, 75.56], ["M9", 66.446, 101.56], ["M9", 66.446, 103.56], ["M9", 66.446, 105.56], ["M9", 66.446, 107.56], ["M9", 66.446, 109.56], ["M9", 66.446, 111.56], ["M9", 66.446, 113.56], ["M9", 66.446, 115.56], ["M9", 58.588, 101.56], ["M9", 58.588, 103.56], ["M9", 58.588, 105.56], ["M9", 58.588, 107.56], ["M9", 58.588, 109.56], ["M9", 58.588, 111.56], ["M9", 58.588, 113.56], ["M9", 58.588, 115.56], ["M9", 66.446, 141.56], ["M9", 66.446, 143.56], ["M9", 66.446, 145.56], ["M9", 66.446, 147.56], ["M9", 66.446, 149.56], ["M9", 58.588, 141.56], ["M9", 58.588, 143.56], ["M9", 58.588, 145.56], ["M9", 58.588, 147.56], ["M9", 58.588, 149.56], ["M9", 105.736, 21.56], ["M9", 105.736, 23.56], ["M9", 105.736, 25.56], ["M9", 105.736, 27.56], ["M9", 105.736, 29.56], ["M9", 105.736, 31.56], ["M9", 105.736, 33.56], ["M9", 105.736, 35.56], ["M9", 97.878, 21.56], ["M9", 97.878, 23.56], ["M9", 97.878, 25.56], ["M9", 97.878, 27.56], ["M9", 97.878, 29.56], ["M9", 97.878, 31.56], ["M9", 97.878, 33.56], ["M9", 97.878, 35.56], ["M9", 105.736, 61.56], ["M9", 105.736, 63.56], ["M9", 105.736, 65.56], ["M9", 105.736, 67.56], ["M9", 105.736, 69.56], ["M9", 105.736, 71.56], ["M9", 105.736, 73.56], ["M9", 105.736, 75.56], ["M9", 97.878, 61.56], ["M9", 97.878, 63.56], ["M9", 97.878, 65.56], ["M9", 97.878, 67.56], ["M9", 97.878, 69.56], ["M9", 97.878, 71.56], ["M9", 97.878, 73.56], ["M9", 97.878, 75.56], ["M9", 105.736, 101.56], ["M9", 105.736, 103.56], ["M9", 105.736, 105.56], ["M9", 105.736, 107.56], ["M9", 105.736, 109.56], ["M9", 105.736, 111.56], ["M9", 105.736, 113.56], ["M9", 105.736, 115.56], ["M9", 97.878, 101.56], ["M9", 97.878, 103.56], ["M9", 97.878, 105.56], ["M9", 97.878, 107.56], ["M9", 97.878, 109.56], ["M9", 97.878, 111.56], ["M9", 97.878, 113.56], ["M9", 97.878, 115.56], ["M9", 105.736, 141.56], ["M9", 105.736, 143.56], ["M9", 105.736, 145.56], ["M9", 105.736, 147.56], ["M9", 105.736, 149.56], ["M9", 97.878, 141.56], ["M9", 97.878, 143.56], ["M9", 97.878, 145.56], ["M9", 97.878, 147.56], ["M9", 97.878, 149.56], ["M9", 145.026, 21.56], ["M9", 145.026, 23.56], ["M9", 145.026, 25.56], ["M9", 145.026, 27.56], ["M9", 145.026, 29.56], ["M9", 145.026, 31.56], ["M9", 145.026, 33.56], ["M9", 145.026, 35.56], ["M9", 137.168, 21.56], ["M9", 137.168, 23.56], ["M9", 137.168, 25.56], ["M9", 137.168, 27.56], ["M9", 137.168, 29.56], ["M9", 137.168, 31.56], ["M9", 137.168, 33.56], ["M9", 137.168, 35.56], ["M9", 145.026, 61.56], ["M9", 145.026, 63.56], ["M9", 145.026, 65.56], ["M9", 145.026, 67.56], ["M9", 145.026, 69.56], ["M9", 145.026, 71.56], ["M9", 145.026, 73.56], ["M9", 145.026, 75.56], ["M9", 137.168, 61.56], ["M9", 137.168, 63.56], ["M9", 137.168, 65.56], ["M9", 137.168, 67.56], ["M9", 137.168, 69.56], ["M9", 137.168, 71.56], ["M9", 137.168, 73.56], ["M9", 137.168, 75.56], ["M9", 145.026, 101.56], ["M9", 145.026, 103.56], ["M9", 145.026, 105.56], ["M9", 145.026, 107.56], ["M9", 145.026, 109.56], ["M9", 145.026, 111.56], ["M9", 145.026, 113.56], ["M9", 145.026, 115.56], ["M9", 137.168, 101.56], ["M9", 137.168, 103.56], ["M9", 137.168, 105.56], ["M9", 137.168, 107.56], ["M9", 137.168, 109.56], ["M9", 137.168, 111.56], ["M9", 137.168, 113.56], ["M9", 137.168, 115.56], ["M9", 145.026, 141.56], ["M9", 145.026, 143.56], ["M9", 145.026, 145.56], ["M9", 145.026, 147.56], ["M9", 145.026, 149.56], ["M9", 137.168, 141.56], ["M9", 137.168, 143.56], ["M9", 137.168, 145.56], ["M9", 137.168, 147.56], ["M9", 137.168, 149.56], ["M9", 184.316, 21.56], ["M9", 184.316, 23.56], ["M9", 184.316, 25.56], ["M9", 184.316, 27.56], ["M9", 184.316, 29.56], ["M9", 184.316, 31.56], ["M9", 184.316, 33.56], ["M9", 184.316, 35.56], ["M9", 176.458, 21.56], ["M9", 176.458, 23.56], ["M9", 176.458, 25.56], ["M9", 176.458, 27.56], ["M9", 176.458, 29.56], ["M9", 176.458, 31.56], ["M9", 176.458, 33.56], ["M9", 176.458, 35.56], ["M9", 184.316, 61.56], ["M9", 184.316, 63.56], ["M9", 184.316, 65.56], ["M9", 184.316, 67.56], ["M9", 184.316, 69.56], ["M9", 184.316, 71.56], ["M9", 184.316, 73.56], ["M9", 184.316, 75.56], ["M9", 176.458, 61.56], ["M9", 176.458, 63.56], ["M9", 176.458, 65.56], ["M9", 176.458, 67.56], ["M9", 176.458, 69.56], ["M9", 176.458, 71.56], ["M9", 176.458, 73.56], ["M9", 176.458, 75.56], ["M9", 184.316, 101.56], ["M9", 184.316, 103.56], ["M9", 184.316, 105.56], ["M9", 184.316, 107.56], ["M9", 184.316, 109.56], ["M9", 184.316, 111.56], ["M9", 184.316, 113.56], ["M9", 184.316, 115.56], ["M9", 176.458, 101.56], ["M9", 176.458, 103.56], ["M9", 176.458, 105.56], ["M9", 176.458, 107.56], ["M9", 176.458, 109.56], ["M9", 176.458, 111.56], ["M9", 176.458, 113.56], ["M9", 176.458, 115.56], ["M9", 184.316, 141.56], ["M9", 184.316, 143.56], ["M9", 184.316, 145.56], ["M9", 184.316, 147.56], ["M9", 184.316, 149.56], ["M9", 176.458, 141.56], ["M9", 176.458, 143.56], ["M9", 176.458, 145.56], ["M9", 176.458, 147.56], ["M9", 176.458, 149.56], ["M9", 223.606, 21.56], ["M9", 223.606, 23.56], ["M9", 223.606, 25.56], ["M9", 223.606, 27.56], ["M9", 223.606, 29.56], ["M9", 223.606, 31.56], ["M9", 223.606, 33.56], ["M9", 223.606, 35.56], ["M9", 215.748, 21.56], ["M9", 215.748, 23.56], ["M9", 215.748, 25.56], ["M9", 215.748, 27.56], ["M9", 215.748, 29.56], ["M9", 215.748, 31.56], ["M9", 215.748, 33.56], ["M9", 215.748, 35.56], ["M9", 223.606, 61.56], ["M9", 223.606, 63.56], ["M9", 223.606, 65.56], ["M9", 223.606, 67.56], ["M9", 223.606, 69.56], ["M9", 223.606, 71.56], ["M9", 223.606, 73.56], ["M9", 223.606, 75.56], ["M9", 215.748, 61.56], ["M9", 215.748, 63.56], ["M9", 215.748, 65.56], ["M9", 215.748, 67.56], ["M9", 215.748, 69.56], ["M9", 215.748, 71.56], ["M9", 215.748, 73.56], ["M9", 215.748, 75.56], ["M9", 223.606, 101.56], ["M9", 223.606, 103.56], ["M9", 223.606, 105.56], ["M9", 223.606, 107.56], ["M9", 223.606, 109.56], ["M9", 223.606, 111.56], ["M9", 223.606, 113.56], ["M9", 223.606, 115.56], ["M9", 215.748, 101.56], ["M9", 215.748, 103.56], ["M9", 215.748, 105.56], ["M9", 215.748, 107.56], ["M9", 215.748, 109.56], ["M9", 215.748, 111.56], ["M9", 215.748, 113.56], ["M9", 215.748, 115.56], ["M9", 223.606, 141.56], ["M9", 223.606, 143.56], ["M9", 223.606, 145.56], ["M9", 223.606, 147.56], ["M9", 223.606, 149.56], ["M9", 215.748, 141.56], ["M9", 215.748, 143.56], ["M9", 215.748, 145.56], ["M9", 215.748, 147.56], ["M9", 215.748, 149.56]]
