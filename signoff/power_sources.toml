# bump feed points, written by scripts/power_sources.py from the final database
[power]
sources.VDD_SNS = [["M9", 118.852, 86.64], ["M9", 118.852, 88.64], ["M9", 118.852, 90.64], ["M9", 118.852, 92.64]]
sources.VDD = [["M9", 4.06, 2.64], ["M9", 4.06, 4.64], ["M9", 4.06, 6.64], ["M9", 4.06, 8.64], ["M9", 4.06, 10.64], ["M9", 4.06, 12.64], ["M9", 4.06, 14.64], ["M9", 4.06, 16.64], ["M9", 4.06, 42.64], ["M9", 4.06, 44.64], ["M9", 4.06, 46.64], ["M9", 4.06, 48.64], ["M9", 4.06, 50.64], ["M9", 4.06, 52.64], ["M9", 4.06, 54.64], ["M9", 4.06, 56.64], ["M9", 4.06, 82.64], ["M9", 4.06, 84.64], ["M9", 4.06, 86.64], ["M9", 4.06, 88.64], ["M9", 4.06, 90.64], ["M9", 4.06, 92.64], ["M9", 4.06, 94.64], ["M9", 4.06, 96.64], ["M9", 4.06, 122.64], ["M9", 4.06, 124.64], ["M9", 4.06, 126.64], ["M9", 4.06, 128.64], ["M9", 4.06, 130.64], ["M9", 4.06, 132.64], ["M9", 4.06, 134.64], ["M9", 4.06, 136.64], ["M9", 40.272, 2.64], ["M9", 40.272, 4.64], ["M9", 40.272, 6.64], ["M9", 40.272, 8.64], ["M9", 40.272, 10.64], ["M9", 40.272, 12.64], ["M9", 40.272, 14.64], ["M9", 40.272, 16.64], ["M9", 32.414, 2.64], ["M9", 32.414, 4.64], ["M9", 32.414, 6.64], ["M9", 32.414, 8.64], ["M9", 32.414, 10.64], ["M9", 32.414, 12.64], ["M9", 32.414, 14.64], ["M9", 32.414, 16.64], ["M9", 40.272, 42.64], ["M9", 40.272, 44.64], ["M9", 40.272, 46.64], ["M9", 40.272, 48.64], ["M9", 40.272, 50.64], ["M9", 40.272, 52.64], ["M9", 40.272, 54.64], ["M9", 40.272, 56.64], ["M9", 32.414, 42.64], ["M9", 32.414, 44.64], ["M9", 32.414, 46.64], ["M9", 32.414, 48.64], ["M9", 32.414, 50.64], ["M9", 32.414, 52.64], ["M9", 32.414, 54.64], ["M9", 32.414, 56.64], ["M9", 40.272, 82.64], ["M9", 40.272, 84.64], ["M9", 40.272, 86.64], ["M9", 40.272, 88.64], ["M9", 40.272, 90.64], ["M9", 40.272, 92.64], ["M9", 40.272, 94.64], ["M9", 40.272, 96.64], ["M9", 32.414, 82.64], ["M9", 32.414, 84.64], ["M9", 32.414, 86.64], ["M9", 32.414, 88.64], ["M9", 32.414, 90.64], ["M9", 32.414, 92.64], ["M9", 32.414, 94.64], ["M9", 32.414, 96.64], ["M9", 40.272, 122.64], ["M9", 40.272, 124.64], ["M9", 40.272, 126.64], ["M9", 40.272, 128.64], ["M9", 40.272, 130.64], ["M9", 40.272, 132.64], ["M9", 40.272, 134.64], ["M9", 40.272, 136.64], ["M9", 32.414, 122.64], ["M9", 32.414, 124.64], ["M9", 32.414, 126.64], ["M9", 32.414, 128.64], ["M9", 32.414, 130.64], ["M9", 32.414, 132.64], ["M9", 32.414, 134.64], ["M9", 32.414, 136.64], ["M9", 79.562, 2.64], ["M9", 79.562, 4.64], ["M9", 79.562, 6.64], ["M9", 79.562, 8.64], ["M9", 79.562, 10.64], ["M9", 79.562, 12.64], ["M9", 79.562, 14.64], ["M9", 79.562, 16.64], ["M9", 71.704, 2.64], ["M9", 71.704, 4.64], ["M9", 71.704, 6.64], ["M9", 71.704, 8.64], ["M9", 71.704, 10.64], ["M9", 71.704, 12.64], ["M9", 71.704, 14.64], ["M9", 71.704, 16.64], ["M9", 79.562, 42.64], ["M9", 79.562, 44.64], ["M9", 79.562, 46.64], ["M9", 79.562, 48.64], ["M9", 79.562, 50.64], ["M9", 79.562, 52.64], ["M9", 79.562, 54.64], ["M9", 79.562, 56.64], ["M9", 71.704, 42.64], ["M9", 71.704, 44.64], ["M9", 71.704, 46.64], ["M9", 71.704, 48.64], ["M9", 71.704, 50.64], ["M9", 71.704, 52.64], ["M9", 71.704, 54.64], ["M9", 71.704, 56.64], ["M9", 79.562, 82.64], ["M9", 79.562, 84.64], ["M9", 79.562, 86.64], ["M9", 79.562, 88.64], ["M9", 79.562, 90.64], ["M9", 79.562, 92.64], ["M9", 79.562, 94.64], ["M9", 79.562, 96.64], ["M9", 71.704, 82.64], ["M9", 71.704, 84.64], ["M9", 71.704, 86.64], ["M9", 71.704, 88.64], ["M9", 71.704, 90.64], ["M9", 71.704, 92.64], ["M9", 71.704, 94.64], ["M9", 71.704, 96.64], ["M9", 79.562, 122.64], ["M9", 79.562, 124.64], ["M9", 79.562, 126.64], ["M9", 79.562, 128.64], ["M9", 79.562, 130.64], ["M9", 79.562, 132.64], ["M9", 79.562, 134.64], ["M9", 79.562, 136.64], ["M9", 71.704, 122.64], ["M9", 71.704, 124.64], ["M9", 71.704, 126.64], ["M9", 71.704, 128.64], ["M9", 71.704, 130.64], ["M9", 71.704, 132.64], ["M9", 71.704, 134.64], ["M9", 71.704, 136.64], ["M9", 126.71, 2.64], ["M9", 126.71, 4.64], ["M9", 126.71, 6.64], ["M9", 126.71, 8.64], ["M9", 126.71, 10.64], ["M9", 126.71, 12.64], ["M9", 126.71, 14.64], ["M9", 126.71, 16.64], ["M9", 118.852, 2.64], ["M9", 118.852, 4.64], ["M9", 118.852, 6.64], ["M9", 118.852, 8.64], ["M9", 118.852, 10.64], ["M9", 118.852, 12.64], ["M9", 118.852, 14.64], ["M9", 118.852, 16.64], ["M9", 110.994, 2.64], ["M9", 110.994, 4.64], ["M9", 110.994, 6.64], ["M9", 110.994, 8.64], ["M9", 110.994, 10.64], ["M9", 110.994, 12.64], ["M9", 110.994, 14.64], ["M9", 110.994, 16.64], ["M9", 126.71, 42.64], ["M9", 126.71, 44.64], ["M9", 126.71, 46.64], ["M9", 126.71, 48.64], ["M9", 126.71, 50.64], ["M9", 126.71, 52.64], ["M9", 126.71, 54.64], ["M9", 126.71, 56.64], ["M9", 118.852, 42.64], ["M9", 118.852, 44.64], ["M9", 118.852, 46.64], ["M9", 118.852, 48.64], ["M9", 118.852, 50.64], ["M9", 118.852, 52.64], ["M9", 118.852, 54.64], ["M9", 118.852, 56.64], ["M9", 110.994, 42.64], ["M9", 110.994, 44.64], ["M9", 110.994, 46.64], ["M9", 110.994, 48.64], ["M9", 110.994, 50.64], ["M9", 110.994, 52.64], ["M9", 110.994, 54.64], ["M9", 110.994, 56.64], ["M9", 126.71, 122.64], ["M9", 126.71, 124.64], ["M9", 126.71, 126.64], ["M9", 126.71, 128.64], ["M9", 126.71, 130.64], ["M9", 126.71, 132.64], ["M9", 126.71, 134.64], ["M9", 126.71, 136.64], ["M9", 118.852, 122.64], ["M9", 118.852, 124.64], ["M9", 118.852, 126.64], ["M9", 118.852, 128.64], ["M9", 118.852, 130.64], ["M9", 118.852, 132.64], ["M9", 118.852, 134.64], ["M9", 118.852, 136.64], ["M9", 110.994, 122.64], ["M9", 110.994, 124.64], ["M9", 110.994, 126.64], ["M9", 110.994, 128.64], ["M9", 110.994, 130.64], ["M9", 110.994, 132.64], ["M9", 110.994, 134.64], ["M9", 110.994, 136.64], ["M9", 166, 2.64], ["M9", 166, 4.64], ["M9", 166, 6.64], ["M9", 166, 8.64], ["M9", 166, 10.64], ["M9", 166, 12.64], ["M9", 166, 14.64], ["M9", 166, 16.64], ["M9", 158.142, 2.64], ["M9", 158.142, 4.64], ["M9", 158.142, 6.64], ["M9", 158.142, 8.64], ["M9", 158.142, 10.64], ["M9", 158.142, 12.64], ["M9", 158.142, 14.64], ["M9", 158.142, 16.64], ["M9", 166, 42.64], ["M9", 166, 44.64], ["M9", 166, 46.64], ["M9", 166, 48.64], ["M9", 166, 50.64], ["M9", 166, 52.64], ["M9", 166, 54.64], ["M9", 166, 56.64], ["M9", 158.142, 42.64], ["M9", 158.142, 44.64], ["M9", 158.142, 46.64], ["M9", 158.142, 48.64], ["M9", 158.142, 50.64], ["M9", 158.142, 52.64], ["M9", 158.142, 54.64], ["M9", 158.142, 56.64], ["M9", 166, 82.64], ["M9", 166, 84.64], ["M9", 166, 86.64], ["M9", 166, 88.64], ["M9", 166, 90.64], ["M9", 166, 92.64], ["M9", 166, 94.64], ["M9", 166, 96.64], ["M9", 158.142, 82.64], ["M9", 158.142, 84.64], ["M9", 158.142, 86.64], ["M9", 158.142, 88.64], ["M9", 158.142, 90.64], ["M9", 158.142, 92.64], ["M9", 158.142, 94.64], ["M9", 158.142, 96.64], ["M9", 166, 122.64], ["M9", 166, 124.64], ["M9", 166, 126.64], ["M9", 166, 128.64], ["M9", 166, 130.64], ["M9", 166, 132.64], ["M9", 166, 134.64], ["M9", 166, 136.64], ["M9", 158.142, 122.64], ["M9", 158.142, 124.64], ["M9", 158.142, 126.64], ["M9", 158.142, 128.64], ["M9", 158.142, 130.64], ["M9", 158.142, 132.64], ["M9", 158.142, 134.64], ["M9", 158.142, 136.64], ["M9", 205.29, 2.64], ["M9", 205.29, 4.64], ["M9", 205.29, 6.64], ["M9", 205.29, 8.64], ["M9", 205.29, 10.64], ["M9", 205.29, 12.64], ["M9", 205.29, 14.64], ["M9", 205.29, 16.64], ["M9", 197.432, 2.64], ["M9", 197.432, 4.64], ["M9", 197.432, 6.64], ["M9", 197.432, 8.64], ["M9", 197.432, 10.64], ["M9", 197.432, 12.64], ["M9", 197.432, 14.64], ["M9", 197.432, 16.64], ["M9", 205.29, 42.64], ["M9", 205.29, 44.64], ["M9", 205.29, 46.64], ["M9", 205.29, 48.64], ["M9", 205.29, 50.64], ["M9", 205.29, 52.64], ["M9", 205.29, 54.64], ["M9", 205.29, 56.64], ["M9", 197.432, 42.64], ["M9", 197.432, 44.64], ["M9", 197.432, 46.64], ["M9", 197.432, 48.64], ["M9", 197.432, 50.64], ["M9", 197.432, 52.64], ["M9", 197.432, 54.64], ["M9", 197.432, 56.64], ["M9", 205.29, 82.64], ["M9", 205.29, 84.64], ["M9", 205.29, 86.64], ["M9", 205.29, 88.64], ["M9", 205.29, 90.64], ["M9", 205.29, 92.64], ["M9", 205.29, 94.64], ["M9", 205.29, 96.64], ["M9", 197.432, 82.64], ["M9", 197.432, 84.64], ["M9", 197.432, 86.64], ["M9", 197.432, 88.64], ["M9", 197.432, 90.64], ["M9", 197.432, 92.64], ["M9", 197.432, 94.64], ["M9", 197.432, 96.64], ["M9", 205.29, 122.64], ["M9", 205.29, 124.64], ["M9", 205.29, 126.64], ["M9", 205.29, 128.64], ["M9", 205.29, 130.64], ["M9", 205.29, 132.64], ["M9", 205.29, 134.64], ["M9", 205.29, 136.64], ["M9", 197.432, 122.64], ["M9", 197.432, 124.64], ["M9", 197.432, 126.64], ["M9", 197.432, 128.64], ["M9", 197.432, 130.64], ["M9", 197.432, 132.64], ["M9", 197.432, 134.64], ["M9", 197.432, 136.64], ["M9", 236.722, 2.64], ["M9", 236.722, 4.64], ["M9", 236.722, 6.64], ["M9", 236.722, 8.64], ["M9", 236.722, 10.64], ["M9", 236.722, 12.64], ["M9", 236.722, 14.64], ["M9", 236.722, 16.64], ["M9", 236.722, 42.64], ["M9", 236.722, 44.64], ["M9", 236.722, 46.64], ["M9", 236.722, 48.64], ["M9", 236.722, 50.64], ["M9", 236.722, 52.64], ["M9", 236.722, 54.64], ["M9", 236.722, 56.64], ["M9", 236.722, 82.64], ["M9", 236.722, 84.64], ["M9", 236.722, 86.64], ["M9", 236.722, 88.64], ["M9", 236.722, 90.64], ["M9", 236.722, 92.64], ["M9", 236.722, 94.64], ["M9", 236.722, 96.64], ["M9", 236.722, 122.64], ["M9", 236.722, 124.64], ["M9", 236.722, 126.64], ["M9", 236.722, 128.64], ["M9", 236.722, 130.64], ["M9", 236.722, 132.64], ["M9", 236.722, 134.64], ["M9", 236.722, 136.64]]
sources.VSS = [["M9", 19.298, 22.64], ["M9", 19.298, 24.64], ["M9", 19.298, 26.64], ["M9", 19.298, 28.64], ["M9", 19.298, 30.64], ["M9", 19.298, 32.64], ["M9", 19.298, 34.64], ["M9", 19.298, 36.64], ["M9", 11.44, 22.64], ["M9", 11.44, 24.64], ["M9", 11.44, 26.64], ["M9", 11.44, 28.64], ["M9", 11.44, 30.64], ["M9", 11.44, 32.64], ["M9", 11.44, 34.64], ["M9", 11.44, 36.64], ["M9", 19.298, 62.64], ["M9", 19.298, 64.64], ["M9", 19.298, 66.64], ["M9", 19.298, 68.64], ["M9", 19.298, 70.64], ["M9", 19.298, 72.64], ["M9", 19.298, 74.64], ["M9", 19.298, 76.64], ["M9", 11.44, 62.64], ["M9", 11.44, 64.64], ["M9", 11.44, 66.64], ["M9", 11.44, 68.64], ["M9", 11.44, 70.64], ["M9", 11.44, 72.64], ["M9", 11.44, 74.64], ["M9", 11.44, 76.64], ["M9", 19.298, 102.64], ["M9", 19.298, 104.64], ["M9", 19.298, 106.64], ["M9", 19.298, 108.64], ["M9", 19.298, 110.64], ["M9", 19.298, 112.64], ["M9", 19.298, 114.64], ["M9", 19.298, 116.64], ["M9", 11.44, 102.64], ["M9", 11.44, 104.64], ["M9", 11.44, 106.64], ["M9", 11.44, 108.64], ["M9", 11.44, 110.64], ["M9", 11.44, 112.64], ["M9", 11.44, 114.64], ["M9", 11.44, 116.64], ["M9", 19.298, 142.64], ["M9", 19.298, 144.64], ["M9", 19.298, 146.64], ["M9", 19.298, 148.64], ["M9", 11.44, 142.64], ["M9", 11.44, 144.64], ["M9", 11.44, 146.64], ["M9", 11.44, 148.64], ["M9", 66.446, 22.64], ["M9", 66.446, 24.64], ["M9", 66.446, 26.64], ["M9", 66.446, 28.64], ["M9", 66.446, 30.64], ["M9", 66.446, 32.64], ["M9", 66.446, 34.64], ["M9", 66.446, 36.64], ["M9", 58.588, 22.64], ["M9", 58.588, 24.64], ["M9", 58.588, 26.64], ["M9", 58.588, 28.64], ["M9", 58.588, 30.64], ["M9", 58.588, 32.64], ["M9", 58.588, 34.64], ["M9", 58.588, 36.64], ["M9", 66.446, 62.64], ["M9", 66.446, 64.64], ["M9", 66.446, 66.64], ["M9", 66.446, 68.64], ["M9", 66.446, 70.64], ["M9", 66.446, 72.64], ["M9", 66.446, 74.64], ["M9", 66.446, 76.64], ["M9", 58.588, 62.64], ["M9", 58.588, 64.64], ["M9", 58.588, 66.64], ["M9", 58.588, 68.64], ["M9", 58.588, 70.64], ["M9", 58.588, 72.64], ["M9", 58.588, 74.64], ["M9", 58.588, 76.64], ["M9", 66.446, 102.64], ["M9", 66.446, 104.64], ["M9", 66.446, 106.64], ["M9", 66.446, 108.64], ["M9", 66.446, 110.64], ["M9", 66.446, 112.64], ["M9", 66.446, 114.64], ["M9", 66.446, 116.64], ["M9", 58.588, 102.64], ["M9", 58.588, 104.64], ["M9", 58.588, 106.64], ["M9", 58.588, 108.64], ["M9", 58.588, 110.64], ["M9", 58.588, 112.64], ["M9", 58.588, 114.64], ["M9", 58.588, 116.64], ["M9", 66.446, 142.64], ["M9", 66.446, 144.64], ["M9", 66.446, 146.64], ["M9", 66.446, 148.64], ["M9", 58.588, 142.64], ["M9", 58.588, 144.64], ["M9", 58.588, 146.64], ["M9", 58.588, 148.64], ["M9", 105.736, 22.64], ["M9", 105.736, 24.64], ["M9", 105.736, 26.64], ["M9", 105.736, 28.64], ["M9", 105.736, 30.64], ["M9", 105.736, 32.64], ["M9", 105.736, 34.64], ["M9", 105.736, 36.64], ["M9", 97.878, 22.64], ["M9", 97.878, 24.64], ["M9", 97.878, 26.64], ["M9", 97.878, 28.64], ["M9", 97.878, 30.64], ["M9", 97.878, 32.64], ["M9", 97.878, 34.64], ["M9", 97.878, 36.64], ["M9", 105.736, 62.64], ["M9", 105.736, 64.64], ["M9", 105.736, 66.64], ["M9", 105.736, 68.64], ["M9", 105.736, 70.64], ["M9", 105.736, 72.64], ["M9", 105.736, 74.64], ["M9", 105.736, 76.64], ["M9", 97.878, 62.64], ["M9", 97.878, 64.64], ["M9", 97.878, 66.64], ["M9", 97.878, 68.64], ["M9", 97.878, 70.64], ["M9", 97.878, 72.64], ["M9", 97.878, 74.64], ["M9", 97.878, 76.64], ["M9", 105.736, 102.64], ["M9", 105.736, 104.64], ["M9", 105.736, 106.64], ["M9", 105.736, 108.64], ["M9", 105.736, 110.64], ["M9", 105.736, 112.64], ["M9", 105.736, 114.64], ["M9", 105.736, 116.64], ["M9", 97.878, 102.64], ["M9", 97.878, 104.64], ["M9", 97.878, 106.64], ["M9", 97.878, 108.64], ["M9", 97.878, 110.64], ["M9", 97.878, 112.64], ["M9", 97.878, 114.64], ["M9", 97.878, 116.64], ["M9", 105.736, 142.64], ["M9", 105.736, 144.64], ["M9", 105.736, 146.64], ["M9", 105.736, 148.64], ["M9", 97.878, 142.64], ["M9", 97.878, 144.64], ["M9", 97.878, 146.64], ["M9", 97.878, 148.64], ["M9", 145.026, 22.64], ["M9", 145.026, 24.64], ["M9", 145.026, 26.64], ["M9", 145.026, 28.64], ["M9", 145.026, 30.64], ["M9", 145.026, 32.64], ["M9", 145.026, 34.64], ["M9", 145.026, 36.64], ["M9", 137.168, 22.64], ["M9", 137.168, 24.64], ["M9", 137.168, 26.64], ["M9", 137.168, 28.64], ["M9", 137.168, 30.64], ["M9", 137.168, 32.64], ["M9", 137.168, 34.64], ["M9", 137.168, 36.64], ["M9", 145.026, 62.64], ["M9", 145.026, 64.64], ["M9", 145.026, 66.64], ["M9", 145.026, 68.64], ["M9", 145.026, 70.64], ["M9", 145.026, 72.64], ["M9", 145.026, 74.64], ["M9", 145.026, 76.64], ["M9", 137.168, 62.64], ["M9", 137.168, 64.64], ["M9", 137.168, 66.64], ["M9", 137.168, 68.64], ["M9", 137.168, 70.64], ["M9", 137.168, 72.64], ["M9", 137.168, 74.64], ["M9", 137.168, 76.64], ["M9", 145.026, 102.64], ["M9", 145.026, 104.64], ["M9", 145.026, 106.64], ["M9", 145.026, 108.64], ["M9", 145.026, 110.64], ["M9", 145.026, 112.64], ["M9", 145.026, 114.64], ["M9", 145.026, 116.64], ["M9", 137.168, 102.64], ["M9", 137.168, 104.64], ["M9", 137.168, 106.64], ["M9", 137.168, 108.64], ["M9", 137.168, 110.64], ["M9", 137.168, 112.64], ["M9", 137.168, 114.64], ["M9", 137.168, 116.64], ["M9", 145.026, 142.64], ["M9", 145.026, 144.64], ["M9", 145.026, 146.64], ["M9", 145.026, 148.64], ["M9", 137.168, 142.64], ["M9", 137.168, 144.64], ["M9", 137.168, 146.64], ["M9", 137.168, 148.64], ["M9", 184.316, 22.64], ["M9", 184.316, 24.64], ["M9", 184.316, 26.64], ["M9", 184.316, 28.64], ["M9", 184.316, 30.64], ["M9", 184.316, 32.64], ["M9", 184.316, 34.64], ["M9", 184.316, 36.64], ["M9", 176.458, 22.64], ["M9", 176.458, 24.64], ["M9", 176.458, 26.64], ["M9", 176.458, 28.64], ["M9", 176.458, 30.64], ["M9", 176.458, 32.64], ["M9", 176.458, 34.64], ["M9", 176.458, 36.64], ["M9", 184.316, 62.64], ["M9", 184.316, 64.64], ["M9", 184.316, 66.64], ["M9", 184.316, 68.64], ["M9", 184.316, 70.64], ["M9", 184.316, 72.64], ["M9", 184.316, 74.64], ["M9", 184.316, 76.64], ["M9", 176.458, 62.64], ["M9", 176.458, 64.64], ["M9", 176.458, 66.64], ["M9", 176.458, 68.64], ["M9", 176.458, 70.64], ["M9", 176.458, 72.64], ["M9", 176.458, 74.64], ["M9", 176.458, 76.64], ["M9", 184.316, 102.64], ["M9", 184.316, 104.64], ["M9", 184.316, 106.64], ["M9", 184.316, 108.64], ["M9", 184.316, 110.64], ["M9", 184.316, 112.64], ["M9", 184.316, 114.64], ["M9", 184.316, 116.64], ["M9", 176.458, 102.64], ["M9", 176.458, 104.64], ["M9", 176.458, 106.64], ["M9", 176.458, 108.64], ["M9", 176.458, 110.64], ["M9", 176.458, 112.64], ["M9", 176.458, 114.64], ["M9", 176.458, 116.64], ["M9", 184.316, 142.64], ["M9", 184.316, 144.64], ["M9", 184.316, 146.64], ["M9", 184.316, 148.64], ["M9", 176.458, 142.64], ["M9", 176.458, 144.64], ["M9", 176.458, 146.64], ["M9", 176.458, 148.64], ["M9", 223.606, 22.64], ["M9", 223.606, 24.64], ["M9", 223.606, 26.64], ["M9", 223.606, 28.64], ["M9", 223.606, 30.64], ["M9", 223.606, 32.64], ["M9", 223.606, 34.64], ["M9", 223.606, 36.64], ["M9", 215.748, 22.64], ["M9", 215.748, 24.64], ["M9", 215.748, 26.64], ["M9", 215.748, 28.64], ["M9", 215.748, 30.64], ["M9", 215.748, 32.64], ["M9", 215.748, 34.64], ["M9", 215.748, 36.64], ["M9", 223.606, 62.64], ["M9", 223.606, 64.64], ["M9", 223.606, 66.64], ["M9", 223.606, 68.64], ["M9", 223.606, 70.64], ["M9", 223.606, 72.64], ["M9", 223.606, 74.64], ["M9", 223.606, 76.64], ["M9", 215.748, 62.64], ["M9", 215.748, 64.64], ["M9", 215.748, 66.64], ["M9", 215.748, 68.64], ["M9", 215.748, 70.64], ["M9", 215.748, 72.64], ["M9", 215.748, 74.64], ["M9", 215.748, 76.64], ["M9", 223.606, 102.64], ["M9", 223.606, 104.64], ["M9", 223.606, 106.64], ["M9", 223.606, 108.64], ["M9", 223.606, 110.64], ["M9", 223.606, 112.64], ["M9", 223.606, 114.64], ["M9", 223.606, 116.64], ["M9", 215.748, 102.64], ["M9", 215.748, 104.64], ["M9", 215.748, 106.64], ["M9", 215.748, 108.64], ["M9", 215.748, 110.64], ["M9", 215.748, 112.64], ["M9", 215.748, 114.64], ["M9", 215.748, 116.64], ["M9", 223.606, 142.64], ["M9", 223.606, 144.64], ["M9", 223.606, 146.64], ["M9", 223.606, 148.64], ["M9", 215.748, 142.64], ["M9", 215.748, 144.64], ["M9", 215.748, 146.64], ["M9", 215.748, 148.64]]
