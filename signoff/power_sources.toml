# bump feed points, written by scripts/power_sources.py from the final database
[power]
sources.VDD = [["M9", 40.272, 2.56], ["M9", 40.272, 8.56], ["M9", 40.272, 14.56], ["M9", 32.414, 2.56], ["M9", 32.414, 8.56], ["M9", 32.414, 14.56], ["M9", 40.272, 42.56], ["M9", 40.272, 48.56], ["M9", 40.272, 54.56], ["M9", 32.414, 42.56], ["M9", 32.414, 48.56], ["M9", 32.414, 54.56], ["M9", 40.272, 82.56], ["M9", 40.272, 88.56], ["M9", 40.272, 94.56], ["M9", 32.414, 82.56], ["M9", 32.414, 88.56], ["M9", 32.414, 94.56], ["M9", 40.272, 122.56], ["M9", 40.272, 128.56], ["M9", 40.272, 134.56], ["M9", 32.414, 122.56], ["M9", 32.414, 128.56], ["M9", 32.414, 134.56], ["M9", 79.562, 2.56], ["M9", 79.562, 8.56], ["M9", 79.562, 14.56], ["M9", 71.704, 2.56], ["M9", 71.704, 8.56], ["M9", 71.704, 14.56], ["M9", 79.562, 42.56], ["M9", 79.562, 48.56], ["M9", 79.562, 54.56], ["M9", 71.704, 42.56], ["M9", 71.704, 48.56], ["M9", 71.704, 54.56], ["M9", 79.562, 82.56], ["M9", 79.562, 88.56], ["M9", 79.562, 94.56], ["M9", 71.704, 82.56], ["M9", 71.704, 88.56], ["M9", 71.704, 94.56], ["M9", 79.562, 122.56], ["M9", 79.562, 128.56], ["M9", 79.562, 134.56], ["M9", 71.704, 122.56], ["M9", 71.704, 128.56], ["M9", 71.704, 134.56], ["M9", 126.71, 2.56], ["M9", 126.71, 8.56], ["M9", 126.71, 14.56], ["M9", 118.852, 2.56], ["M9", 118.852, 8.56], ["M9", 118.852, 14.56], ["M9", 110.994, 2.56], ["M9", 110.994, 8.56], ["M9", 110.994, 14.56], ["M9", 126.71, 42.56], ["M9", 126.71, 48.56], ["M9", 126.71, 54.56], ["M9", 118.852, 42.56], ["M9", 118.852, 48.56], ["M9", 118.852, 54.56], ["M9", 110.994, 42.56], ["M9", 110.994, 48.56], ["M9", 110.994, 54.56], ["M9", 126.71, 122.56], ["M9", 126.71, 128.56], ["M9", 126.71, 134.56], ["M9", 118.852, 122.56], ["M9", 118.852, 128.56], ["M9", 118.852, 134.56], ["M9", 110.994, 122.56], ["M9", 110.994, 128.56], ["M9", 110.994, 134.56], ["M9", 166, 2.56], ["M9", 166, 8.56], ["M9", 166, 14.56], ["M9", 158.142, 2.56], ["M9", 158.142, 8.56], ["M9", 158.142, 14.56], ["M9", 166, 42.56], ["M9", 166, 48.56], ["M9", 166, 54.56], ["M9", 158.142, 42.56], ["M9", 158.142, 48.56], ["M9", 158.142, 54.56], ["M9", 166, 82.56], ["M9", 166, 88.56], ["M9", 166, 94.56], ["M9", 158.142, 82.56], ["M9", 158.142, 88.56], ["M9", 158.142, 94.56], ["M9", 166, 122.56], ["M9", 166, 128.56], ["M9", 166, 134.56], ["M9", 158.142, 122.56], ["M9", 158.142, 128.56], ["M9", 158.142, 134.56], ["M9", 205.29, 2.56], ["M9", 205.29, 8.56], ["M9", 205.29, 14.56], ["M9", 197.432, 2.56], ["M9", 197.432, 8.56], ["M9", 197.432, 14.56], ["M9", 205.29, 42.56], ["M9", 205.29, 48.56], ["M9", 205.29, 54.56], ["M9", 197.432, 42.56], ["M9", 197.432, 48.56], ["M9", 197.432, 54.56], ["M9", 205.29, 82.56], ["M9", 205.29, 88.56], ["M9", 205.29, 94.56], ["M9", 197.432, 82.56], ["M9", 197.432, 88.56], ["M9", 197.432, 94.56], ["M9", 205.29, 122.56], ["M9", 205.29, 128.56], ["M9", 205.29, 134.56], ["M9", 197.432, 122.56], ["M9", 197.432, 128.56], ["M9", 197.432, 134.56], ["M9", 236.722, 2.56], ["M9", 236.722, 8.56], ["M9", 236.722, 14.56], ["M9", 236.722, 42.56], ["M9", 236.722, 48.56], ["M9", 236.722, 54.56], ["M9", 236.722, 82.56], ["M9", 236.722, 88.56], ["M9", 236.722, 94.56], ["M9", 236.722, 122.56], ["M9", 236.722, 128.56], ["M9", 236.722, 134.56]]
sources.VSS = [["M9", 19.298, 22.56], ["M9", 19.298, 28.56], ["M9", 19.298, 34.56], ["M9", 11.44, 22.56], ["M9", 11.44, 28.56], ["M9", 11.44, 34.56], ["M9", 19.298, 62.56], ["M9", 19.298, 68.56], ["M9", 19.298, 74.56], ["M9", 11.44, 62.56], ["M9", 11.44, 68.56], ["M9", 11.44, 74.56], ["M9", 19.298, 102.56], ["M9", 19.298, 108.56], ["M9", 19.298, 114.56], ["M9", 11.44, 102.56], ["M9", 11.44, 108.56], ["M9", 11.44, 114.56], ["M9", 19.298, 142.56], ["M9", 19.298, 148.56], ["M9", 11.44, 142.56], ["M9", 11.44, 148.56], ["M9", 66.446, 22.56], ["M9", 66.446, 28.56], ["M9", 66.446, 34.56], ["M9", 58.588, 22.56], ["M9", 58.588, 28.56], ["M9", 58.588, 34.56], ["M9", 66.446, 62.56], ["M9", 66.446, 68.56], ["M9", 66.446, 74.56], ["M9", 58.588, 62.56], ["M9", 58.588, 68.56], ["M9", 58.588, 74.56], ["M9", 66.446, 102.56], ["M9", 66.446, 108.56], ["M9", 66.446, 114.56], ["M9", 58.588, 102.56], ["M9", 58.588, 108.56], ["M9", 58.588, 114.56], ["M9", 66.446, 142.56], ["M9", 66.446, 148.56], ["M9", 58.588, 142.56], ["M9", 58.588, 148.56], ["M9", 105.736, 22.56], ["M9", 105.736, 28.56], ["M9", 105.736, 34.56], ["M9", 97.878, 22.56], ["M9", 97.878, 28.56], ["M9", 97.878, 34.56], ["M9", 105.736, 62.56], ["M9", 105.736, 68.56], ["M9", 105.736, 74.56], ["M9", 97.878, 62.56], ["M9", 97.878, 68.56], ["M9", 97.878, 74.56], ["M9", 105.736, 102.56], ["M9", 105.736, 108.56], ["M9", 105.736, 114.56], ["M9", 97.878, 102.56], ["M9", 97.878, 108.56], ["M9", 97.878, 114.56], ["M9", 105.736, 142.56], ["M9", 105.736, 148.56], ["M9", 97.878, 142.56], ["M9", 97.878, 148.56], ["M9", 145.026, 22.56], ["M9", 145.026, 28.56], ["M9", 145.026, 34.56], ["M9", 137.168, 22.56], ["M9", 137.168, 28.56], ["M9", 137.168, 34.56], ["M9", 145.026, 62.56], ["M9", 145.026, 68.56], ["M9", 145.026, 74.56], ["M9", 137.168, 62.56], ["M9", 137.168, 68.56], ["M9", 137.168, 74.56], ["M9", 145.026, 102.56], ["M9", 145.026, 108.56], ["M9", 145.026, 114.56], ["M9", 137.168, 102.56], ["M9", 137.168, 108.56], ["M9", 137.168, 114.56], ["M9", 145.026, 142.56], ["M9", 145.026, 148.56], ["M9", 137.168, 142.56], ["M9", 137.168, 148.56], ["M9", 184.316, 22.56], ["M9", 184.316, 28.56], ["M9", 184.316, 34.56], ["M9", 176.458, 22.56], ["M9", 176.458, 28.56], ["M9", 176.458, 34.56], ["M9", 184.316, 62.56], ["M9", 184.316, 68.56], ["M9", 184.316, 74.56], ["M9", 176.458, 62.56], ["M9", 176.458, 68.56], ["M9", 176.458, 74.56], ["M9", 184.316, 102.56], ["M9", 184.316, 108.56], ["M9", 184.316, 114.56], ["M9", 176.458, 102.56], ["M9", 176.458, 108.56], ["M9", 176.458, 114.56], ["M9", 184.316, 142.56], ["M9", 184.316, 148.56], ["M9", 176.458, 142.56], ["M9", 176.458, 148.56], ["M9", 223.606, 22.56], ["M9", 223.606, 28.56], ["M9", 223.606, 34.56], ["M9", 215.748, 22.56], ["M9", 215.748, 28.56], ["M9", 215.748, 34.56], ["M9", 223.606, 62.56], ["M9", 223.606, 68.56], ["M9", 223.606, 74.56], ["M9", 215.748, 62.56], ["M9", 215.748, 68.56], ["M9", 215.748, 74.56], ["M9", 223.606, 102.56], ["M9", 223.606, 108.56], ["M9", 223.606, 114.56], ["M9", 215.748, 102.56], ["M9", 215.748, 108.56], ["M9", 215.748, 114.56], ["M9", 223.606, 142.56], ["M9", 223.606, 148.56], ["M9", 215.748, 142.56], ["M9", 215.748, 148.56]]
sources.VDD_SNS = [["M9", 118.852, 88.56]]
