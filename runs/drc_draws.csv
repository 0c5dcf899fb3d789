config,layout_digest,run,seed,windows,verdict,minutes,markers
mpic_tile_d6,92e53b814ff5af67,drc-K11,1,"0,0 0,1 0,2 0,5 0,6 0,7 0,8 0,10 0,11 1,1 1,2 1,3 1,4 1,5 1,6 1,8 1,9 1,10 1,11 1,12 2,2 2,3 2,4 2,5 2,6 2,7 2,10 2,11 3,0 3,1 3,2 3,5 3,6 3,7 3,8 3,11",clean,8.7,0
mpic_tile_d6,92e53b814ff5af67,drc-K11,2,"0,1 0,2 0,3 0,4 0,5 0,6 0,8 0,9 0,10 1,0 1,1 1,2 1,3 1,5 1,7 1,9 1,10 1,11 2,1 2,2 2,3 2,4 2,5 2,7 2,8 2,9 2,11 3,0 3,1 3,2 3,5 3,6 3,7 3,9 3,10 3,11",clean,7.2,0
mpic_top_rev1,2c14372f0cca5e47,drc-d5d68d9,1,"0,7 0,10 1,0 2,0 3,0 3,3 3,5 3,8 4,1 4,13 5,0 5,10 5,13 6,4 6,7 6,12 6,13 6,14 7,0 7,13 7,14 8,1 8,14 9,0 9,10 9,12 9,13 9,14 10,7 10,9 10,14 11,12 11,13 11,14 12,13 12,14 13,0 13,13 15,0 15,3 15,11 15,14 16,12 16,13 16,14 17,0 17,9 17,10 17,13 18,0 18,7 18,9 19,0 20,0 20,14 21,0 21,13 21,14 22,0 22,2 22,14 23,13 23,14 24,3 24,6 24,9 24,13 24,14 25,7 25,12 25,13 25,14 26,0 26,2 26,12 26,13 26,14 27,0 27,13 27,14 28,5 28,9 28,13 28,14 29,0 29,5 29,10 29,12 29,13 30,0 30,14 31,0 31,2 31,14 32,0 32,13 32,14 33,12 33,13 33,14 34,4 34,11 34,13 34,14 35,11 35,13 35,14 36,0 36,13 36,14 37,10 37,14 38,0 38,13 38,14 39,0 39,3 39,8 39,13 39,14 40,0 40,1 40,6 40,10 40,13 40,14 41,2 41,6 41,13 41,14 42,13 42,14 43,0 43,13 43,14 44,13 44,14 45,6 45,8 46,13 46,14 47,0 47,2 47,14 48,14 49,0 49,5 49,10 50,10 51,0 51,9 51,11 51,12 51,13 52,0 52,13 52,14 53,4 53,14 54,0 54,3 54,6 54,8 54,14 55,0 55,1 55,10 55,13 55,14 56,0 56,13 56,14 57,0 57,5 57,9 57,11 57,13 57,14 58,0 58,13 58,14 59,2 59,12 59,13 59,14 60,0 60,13 60,14 61,0 61,7 61,8 61,14 62,2 62,9 63,12 63,13 64,0 64,5 64,13 65,0 65,8",clean,31.4,0
mpic_top_rev1,2c14372f0cca5e47,drc-d5d68d9,2,"0,8 1,0 2,0 2,6 2,14 3,0 3,10 3,13 4,0 4,4 4,5 4,13 4,14 5,0 5,4 5,6 5,9 5,12 5,13 5,14 6,0 6,5 6,10 6,13 6,14 7,13 7,14 8,4 8,13 8,14 9,0 9,1 9,13 9,14 10,0 10,13 10,14 11,5 11,14 12,0 12,13 12,14 13,7 13,13 13,14 14,0 14,5 14,6 15,0 15,6 15,9 16,0 16,7 17,0 17,9 18,3 18,13 18,14 19,0 19,9 20,13 21,13 22,0 22,8 22,13 22,14 23,0 23,4 23,9 23,13 23,14 24,3 24,13 24,14 25,0 25,5 25,12 25,13 25,14 26,0 26,13 26,14 27,0 27,13 27,14 28,2 28,14 29,7 30,0 30,6 30,13 30,14 31,0 31,8 31,14 32,2 32,7 32,13 32,14 33,7 33,13 33,14 34,0 34,13 34,14 35,0 35,14 36,5 36,11 36,13 36,14 38,0 38,12 38,14 39,5 39,11 39,13 39,14 40,0 40,6 40,7 40,11 40,12 40,13 40,14 41,0 41,12 41,14 42,0 42,5 42,6 42,13 42,14 43,5 43,13 43,14 44,0 44,5 44,13 44,14 45,7 45,9 45,13 45,14 46,0 46,14 47,0 47,12 48,0 49,0 49,4 49,14 50,0 50,11 50,14 51,0 51,3 51,4 51,13 52,0 52,11 53,0 53,5 53,11 53,14 54,12 54,13 55,3 55,13 55,14 56,2 56,9 56,12 56,13 56,14 57,0 57,9 57,13 57,14 58,14 59,0 59,14 60,0 60,4 60,13 60,14 61,0 61,13 61,14 62,8 63,0 63,3 63,5 63,8 64,0 64,7 64,12 64,13 65,0 65,1 66,8",clean,64.0,0
mpic_top_rev1,2c14372f0cca5e47,drc-d5d68d9,3,"0,0 1,0 1,3 2,4 2,7 2,13 3,0 4,0 4,13 5,13 5,14 6,0 6,1 6,8 6,14 7,0 7,10 7,13 7,14 8,0 8,8 8,10 8,13 8,14 9,0 9,4 9,11 9,13 9,14 10,0 10,3 10,5 10,13 10,14 11,0 11,1 11,3 11,14 12,1 12,5 12,14 13,0 14,0 14,1 14,14 15,0 15,7 15,9 15,13 16,2 16,13 17,11 17,14 18,0 18,13 18,14 19,0 19,10 19,13 19,14 20,0 20,2 20,13 21,0 21,9 21,13 21,14 22,0 22,13 22,14 23,0 23,14 24,0 24,12 24,13 24,14 25,13 25,14 26,0 26,12 26,13 26,14 27,0 27,7 27,10 27,12 27,13 27,14 28,0 28,14 29,8 30,0 30,1 30,13 30,14 31,0 31,13 31,14 32,0 32,11 32,14 33,2 33,13 33,14 34,0 34,1 34,13 34,14 35,0 35,8 35,13 35,14 36,0 36,13 36,14 37,14 38,0 38,6 38,13 38,14 39,0 39,7 39,13 39,14 40,0 40,8 40,14 41,0 41,13 41,14 42,0 42,3 42,12 42,13 42,14 43,0 43,7 43,13 43,14 44,0 44,14 45,0 45,10 46,0 47,0 48,2 48,3 50,14 51,0 51,2 51,14 52,9 52,13 52,14 53,2 53,3 53,4 53,13 54,1 54,2 54,13 54,14 55,0 55,13 55,14 56,4 56,11 56,13 56,14 57,0 57,3 57,13 57,14 58,0 58,13 58,14 59,0 59,4 59,13 59,14 60,0 60,13 60,14 61,0 61,7 61,10 61,12 61,14 62,0 62,1 62,13 63,5 63,8 63,13 64,0 64,11 65,0 65,2 66,0 66,2 66,4",clean,60.8,0
mpic_top_rev1,2c14372f0cca5e47,drc-d5d68d9,4,"0,0 1,0 1,9 2,7 3,0 4,7 5,0 5,14 6,0 6,7 6,9 6,12 6,14 7,0 7,2 7,13 7,14 8,7 8,13 8,14 9,0 9,5 9,6 9,12 9,13 9,14 10,0 10,4 10,12 10,13 10,14 11,0 11,6 11,13 11,14 12,4 12,6 12,13 13,0 14,0 14,14 15,0 15,8 15,14 16,3 16,5 17,10 18,0 18,4 18,5 18,12 18,14 19,0 19,8 19,10 19,14 20,6 21,13 21,14 22,13 22,14 23,9 23,13 23,14 24,0 24,12 24,13 24,14 25,0 25,13 25,14 26,1 26,10 26,14 27,0 27,12 27,13 27,14 28,0 28,11 29,2 29,14 30,0 30,4 30,13 30,14 31,0 31,5 31,9 31,13 31,14 32,14 33,5 33,10 33,13 33,14 34,0 34,5 34,14 35,0 35,3 35,13 35,14 36,0 36,7 36,13 36,14 37,8 37,14 38,0 38,12 38,13 38,14 39,0 39,11 39,13 39,14 40,0 40,2 40,10 40,12 40,13 40,14 41,0 41,6 41,13 41,14 42,0 42,4 42,13 42,14 43,0 43,10 43,11 43,13 43,14 44,0 44,2 44,13 44,14 45,0 45,4 45,10 45,14 46,0 46,2 46,3 47,0 47,6 47,13 49,1 49,8 49,11 50,2 50,4 50,14 51,0 51,6 52,1 53,0 53,4 53,7 53,9 53,13 54,0 54,13 54,14 55,0 55,2 55,13 55,14 56,4 56,8 56,13 56,14 57,0 57,13 57,14 58,13 58,14 59,6 59,13 59,14 60,0 60,13 60,14 61,13 61,14 62,0 62,3 62,13 63,0 63,1 63,6 63,13 64,0 64,5 64,9 64,13 65,0 66,1",clean,62.9,0
mpic_tile_d6,92e53b814ff5af67,drc-K11,3,"0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,9 1,0 1,1 1,2 1,5 1,6 1,8 1,9 1,12 2,0 2,1 2,2 2,4 2,5 2,6 2,7 2,10 2,12 3,0 3,1 3,2 3,3 3,4 3,5 3,6 3,7 3,9 3,10 3,11",clean,7.5,0
mpic_tile_d6,92e53b814ff5af67,drc-K11,4,"0,0 0,1 0,2 0,5 0,6 0,7 0,9 0,10 1,0 1,1 1,2 1,3 1,4 1,5 1,6 1,7 1,8 1,9 1,10 1,11 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,9 2,12 3,0 3,2 3,4 3,5 3,6 3,8 3,10",clean,17.6,0
mpic_tile_d6,92e53b814ff5af67,drc-K11,5,"0,0 0,2 0,4 0,6 0,7 0,8 0,9 0,10 0,11 1,0 1,1 1,2 1,5 1,6 1,7 1,8 1,9 1,11 1,12 2,0 2,1 2,2 2,4 2,6 2,7 2,9 2,10 2,11 2,12 3,0 3,1 3,2 3,4 3,5 3,8 3,12",clean,11.0,0
mpic_tile_d6,92e53b814ff5af67,drc-K11,6,"0,0 0,2 0,3 0,4 0,7 0,8 1,0 1,2 1,3 1,4 1,5 1,6 1,7 1,8 1,9 1,10 1,11 1,12 2,0 2,1 2,2 2,3 2,5 2,6 2,7 2,8 2,9 2,11 3,1 3,4 3,5 3,6 3,7 3,8 3,10 3,12",clean,7.3,0
mpic_tile_d6,92e53b814ff5af67,drc-K11,7,"0,0 0,1 0,2 0,5 0,6 0,7 0,9 0,11 0,12 1,0 1,1 1,3 1,4 1,5 1,6 1,7 1,9 1,10 2,0 2,1 2,3 2,4 2,5 2,6 2,7 2,10 2,12 3,1 3,2 3,3 3,4 3,5 3,6 3,7 3,10 3,11",clean,5.5,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,45,"0,6 1,0 1,1 1,13 2,0 2,13 3,0 3,9 3,13 4,2 4,9 4,13 4,14 5,0 5,3 5,8 5,13 5,14 6,0 6,4 6,13 6,14 7,0 7,6 7,13 7,14 8,6 8,12 8,13 8,14 9,0 9,8 9,13 9,14 10,0 10,8 10,12 10,13 10,14 11,5 11,13 11,14 12,1 12,14 13,0 13,6 13,13 13,14 14,5 14,10 14,14 15,11 15,14 16,1 16,14 17,3 17,6 17,10 18,0 18,9 18,13 19,0 19,1 19,13 19,14 20,4 20,6 20,14 21,0 21,14 22,0 22,9 22,13 22,14 23,7 23,13 23,14 24,13 24,14 25,0 25,9 25,12 25,13 25,14 26,8 26,9 26,13 26,14 27,13 27,14 28,0 28,13 28,14 29,11 29,13 29,14 30,0 30,8 30,13 31,0 31,7 31,13 31,14 32,0 32,1 32,6 33,10 33,13 33,14 34,0 34,2 34,8 34,12 34,14 35,9 35,10 35,14 36,13 36,14 37,2 37,9 37,13 37,14 38,5 38,13 38,14 39,0 39,8 39,13 39,14 40,0 40,4 40,13 40,14 41,0 41,12 41,13 41,14 42,12 42,13 42,14 43,0 43,14 44,0 44,14 45,1 45,9 45,13 45,14 46,10 46,13 47,0 47,11 47,14 48,0 48,6 49,0 50,2 50,9 50,11 51,0 51,3 51,6 52,9 52,13 52,14 53,0 53,4 54,12 54,13 54,14 55,13 55,14 56,8 56,13 56,14 57,0 57,13 57,14 58,0 58,13 58,14 59,13 59,14 60,0 60,4 60,13 60,14 61,0 61,12 61,14 62,4 62,10 62,13 63,12 63,13 64,0 64,13 65,0 65,3 65,4",clean,27.1,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,5,"0,12 1,0 1,10 1,13 2,0 2,6 2,10 2,14 3,0 3,5 4,13 5,0 5,3 5,12 5,13 5,14 6,0 6,13 6,14 7,3 7,13 7,14 8,6 8,13 8,14 9,0 9,7 9,8 9,13 9,14 10,5 10,13 10,14 11,0 11,6 11,14 12,14 13,7 13,13 13,14 14,8 14,9 14,13 15,0 15,11 15,13 16,0 16,11 17,0 17,8 17,10 18,1 18,5 18,13 19,7 19,8 20,0 20,1 20,7 20,14 21,11 21,13 21,14 22,0 22,8 22,13 22,14 23,4 23,13 23,14 24,0 24,4 24,8 24,11 24,12 24,14 25,0 25,1 25,13 25,14 26,0 26,2 26,13 26,14 27,13 27,14 28,7 28,9 28,10 28,13 28,14 29,7 29,14 30,0 30,11 30,13 30,14 31,0 31,1 31,13 31,14 32,13 32,14 33,6 33,8 33,12 33,13 33,14 34,0 34,1 34,10 34,13 34,14 35,0 35,13 35,14 36,0 36,8 36,13 36,14 37,0 37,6 37,12 37,13 38,0 38,13 38,14 39,0 39,13 39,14 40,5 40,9 40,13 40,14 41,0 41,13 41,14 42,12 42,13 42,14 43,9 43,10 43,12 43,13 43,14 44,12 44,13 44,14 45,0 45,13 46,0 46,11 47,2 47,6 47,9 48,0 48,2 49,0 49,6 49,14 50,1 50,10 50,14 51,0 51,13 51,14 52,1 52,14 53,3 53,13 55,0 55,13 55,14 56,0 56,9 56,13 56,14 57,0 57,1 57,13 57,14 58,0 58,14 59,0 59,9 59,13 59,14 60,0 60,13 61,0 61,9 61,13 61,14 62,2 63,0 63,13 64,0 64,11 65,0 66,0 66,7",clean,27.4,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,85,"0,13 1,0 2,0 2,10 3,0 3,4 3,10 3,13 4,4 4,10 5,0 5,14 6,0 6,5 6,7 6,13 6,14 7,0 7,13 7,14 8,13 8,14 9,0 9,6 9,11 9,13 9,14 10,0 10,5 10,13 10,14 11,0 11,13 11,14 12,3 12,14 13,0 13,12 13,13 13,14 14,0 14,8 14,14 15,0 15,6 15,8 15,11 16,3 17,5 18,0 18,4 18,12 18,13 19,0 19,1 19,9 19,14 20,13 21,13 21,14 22,0 22,13 22,14 23,0 23,13 23,14 24,0 24,13 24,14 25,0 25,4 25,13 25,14 26,2 26,14 27,0 27,6 27,10 27,14 28,0 28,4 28,6 28,13 28,14 29,13 29,14 30,0 30,10 30,13 30,14 31,0 31,3 31,8 31,13 31,14 32,9 32,13 32,14 33,13 33,14 34,0 34,2 34,5 34,11 34,13 34,14 35,0 35,1 35,13 35,14 36,0 36,13 36,14 37,7 37,9 37,13 37,14 38,0 38,13 38,14 39,0 39,13 39,14 40,0 40,8 40,12 40,13 40,14 41,13 41,14 42,10 42,13 42,14 43,0 43,13 43,14 44,0 44,14 45,0 45,14 46,7 46,13 47,0 47,3 47,13 48,0 48,3 48,13 48,14 49,0 49,11 49,13 50,14 51,0 51,2 51,4 52,0 52,2 52,10 52,13 53,13 54,9 54,10 54,14 55,0 55,13 55,14 56,13 56,14 57,0 57,8 57,13 57,14 58,13 58,14 59,13 59,14 60,13 60,14 61,0 61,2 61,5 61,12 61,13 61,14 62,7 62,11 62,13 62,14 63,8 64,0 64,9 64,11 64,13 64,14 65,0 65,4 65,6 65,8 66,5 66,13",clean,27.9,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,0,"0,0 0,7 0,12 0,13 1,0 2,0 2,2 3,0 3,12 4,0 4,11 4,12 4,13 5,0 5,4 5,12 6,0 6,2 6,12 6,13 7,0 7,9 7,12 7,13 8,12 8,13 9,3 9,12 9,13 10,0 10,12 10,13 11,0 11,1 12,1 12,13 13,0 13,12 14,0 14,2 14,7 14,10 15,5 15,12 16,0 17,0 17,2 17,13 18,0 18,11 18,12 18,13 19,10 19,13 20,0 20,7 20,12 20,13 21,12 21,13 22,0 22,4 22,11 22,12 22,13 23,7 23,12 23,13 24,0 24,4 24,5 24,12 24,13 25,0 25,12 25,13 26,0 26,12 26,13 27,0 27,13 28,0 28,5 28,12 28,13 29,12 29,13 30,0 30,12 30,13 31,13 32,3 32,13 33,12 33,13 34,1 34,12 35,0 35,2 35,10 35,12 35,13 36,0 36,12 36,13 37,0 37,11 37,12 37,13 38,12 38,13 39,0 39,12 39,13 40,12 40,13 41,0 41,13 42,2 42,9 43,0 44,13 45,0 45,9 45,13 47,5 47,7 48,0 48,3 48,12 48,13 49,0 49,4 49,5 49,12 49,13 50,0 50,12 50,13 51,12 51,13 52,1 52,4 52,12 52,13 53,0 53,12 53,13 54,0 54,7 54,9 54,12 54,13 55,0 55,3 55,12 55,13 56,0 56,12 56,13 57,6 57,10 57,12 57,13 58,0 58,8 58,12 58,13 59,13 60,0 60,8 60,13 61,0 61,7",clean,30.4,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,46,"0,0 0,13 1,0 1,13 2,0 2,1 2,2 2,11 2,13 3,0 3,10 4,0 4,13 5,8 5,13 5,14 6,0 6,8 6,13 6,14 7,6 7,11 7,14 8,1 8,6 8,13 8,14 9,13 9,14 10,0 10,4 10,13 10,14 11,0 11,5 11,13 11,14 12,10 12,13 12,14 13,1 13,9 13,10 13,11 13,12 13,13 14,13 14,14 15,0 15,11 15,12 15,14 16,1 16,5 16,8 16,11 17,3 17,10 18,0 18,13 19,0 19,4 20,10 20,13 20,14 21,11 21,13 21,14 22,0 22,13 22,14 23,0 23,3 23,6 23,7 23,13 23,14 24,0 24,2 24,14 25,13 25,14 26,0 26,4 26,14 27,5 27,9 27,12 27,13 27,14 28,0 28,13 28,14 29,1 29,13 30,0 30,13 30,14 31,0 31,6 31,14 32,6 32,12 32,13 32,14 33,14 34,3 34,13 34,14 35,0 35,5 35,8 35,14 36,0 36,2 37,13 37,14 38,0 38,2 38,13 38,14 39,3 39,7 39,12 39,13 39,14 40,0 40,11 40,13 40,14 41,2 41,13 41,14 42,0 42,7 42,12 42,13 42,14 43,0 43,5 43,10 43,13 43,14 44,0 44,13 44,14 45,12 45,14 46,1 46,8 46,13 47,0 47,14 48,0 48,7 48,13 48,14 49,0 49,1 49,2 49,6 49,8 50,0 51,0 52,13 52,14 53,0 53,11 54,6 54,13 55,0 55,13 55,14 56,13 56,14 57,0 57,6 57,14 58,5 58,9 58,13 58,14 59,0 59,13 59,14 60,0 60,13 60,14 61,0 62,0 62,13 63,0 63,9 63,13 64,0 64,13 65,0 65,1 65,14 66,2 66,10",clean,26.6,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,86,"0,0 0,3 0,9 0,10 0,13 2,9 3,0 3,6 3,12 5,4 5,13 5,14 6,0 6,4 6,6 6,11 6,13 6,14 7,0 7,4 7,5 7,8 7,12 7,13 7,14 8,3 8,5 8,7 8,12 8,14 9,13 9,14 10,0 10,8 10,14 11,0 11,14 12,5 12,11 13,3 13,9 13,13 13,14 14,0 15,0 16,0 16,8 17,14 18,10 19,8 19,13 20,0 20,14 21,0 21,1 21,12 21,14 22,13 22,14 23,9 23,13 23,14 24,0 24,4 24,5 24,10 24,13 24,14 25,0 25,2 25,6 25,12 25,13 25,14 26,0 26,1 26,2 26,12 26,13 26,14 27,6 27,13 27,14 28,0 28,2 28,13 28,14 29,10 29,13 29,14 30,0 30,13 30,14 31,0 31,3 31,14 32,0 32,4 32,7 32,11 32,13 32,14 33,10 33,13 33,14 34,0 34,6 34,14 35,0 35,13 35,14 36,0 36,6 36,8 36,14 37,10 37,11 37,13 37,14 38,12 38,13 38,14 39,1 39,7 39,13 39,14 40,0 40,2 40,5 40,7 40,13 40,14 41,13 41,14 42,13 42,14 43,0 43,12 43,13 43,14 44,6 44,12 44,14 45,0 45,3 45,13 45,14 46,0 46,5 46,6 46,13 46,14 47,12 47,14 48,6 48,14 49,0 49,3 51,0 51,13 52,0 52,12 53,3 53,14 54,14 55,0 55,1 55,13 55,14 56,0 56,13 56,14 57,0 57,7 57,13 57,14 58,13 58,14 59,13 59,14 60,13 60,14 61,0 61,3 61,4 61,13 62,0 62,1 62,7 62,12 62,13 63,1 63,4 63,7 63,12 64,4 64,9 64,13 65,0 65,13 66,9",clean,26.4,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,6,"1,0 2,3 2,6 2,9 2,14 3,9 4,13 5,0 5,13 5,14 6,8 6,13 6,14 7,0 7,2 7,13 7,14 8,0 8,13 8,14 9,0 9,2 9,4 9,13 9,14 10,0 10,2 10,6 10,13 10,14 11,0 11,14 12,6 12,13 12,14 13,0 13,1 13,13 13,14 14,0 14,2 14,13 14,14 15,0 15,6 15,14 16,0 16,2 17,0 17,8 17,11 18,6 18,14 19,0 19,8 19,9 19,14 20,4 20,11 20,13 20,14 21,10 21,11 21,13 21,14 22,0 22,14 23,13 23,14 24,0 24,13 24,14 25,4 25,7 25,8 25,12 25,13 25,14 26,12 26,13 26,14 27,0 27,11 27,13 27,14 28,11 28,14 29,0 29,13 29,14 30,2 30,5 30,13 30,14 31,0 31,13 31,14 32,0 32,13 32,14 33,10 33,11 33,14 34,0 34,7 34,14 35,0 35,7 35,9 35,14 36,13 36,14 37,13 38,0 38,13 38,14 39,0 39,3 39,4 39,13 39,14 40,5 40,6 40,11 40,13 40,14 41,0 41,12 41,13 41,14 42,0 42,13 42,14 43,13 43,14 44,0 44,13 44,14 45,0 45,8 46,13 46,14 47,0 47,7 47,11 47,14 48,0 48,2 48,4 48,11 48,14 49,0 49,6 49,8 50,4 50,14 51,0 51,13 51,14 52,0 52,6 52,12 53,0 53,13 54,4 54,13 54,14 55,0 55,6 55,13 55,14 56,0 56,5 56,6 56,12 56,13 56,14 57,0 57,6 57,8 57,13 57,14 58,11 58,13 58,14 59,0 59,13 59,14 60,0 60,13 60,14 61,0 62,0 62,13 63,0 63,13 64,0 64,5 64,8 65,0 65,7",clean,27.1,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,1,"0,7 0,10 1,0 2,0 2,12 3,0 3,3 3,8 4,1 4,12 4,13 5,0 5,10 5,13 6,4 6,7 6,12 6,13 7,0 7,12 7,13 8,1 8,12 8,13 9,0 9,12 9,13 10,7 10,12 11,12 11,13 12,13 13,0 15,3 16,12 16,13 17,0 17,9 17,10 17,12 17,13 18,0 18,7 18,9 18,12 19,0 19,12 19,13 20,0 20,13 21,0 21,12 21,13 22,0 22,2 22,12 22,13 23,12 23,13 24,0 24,3 24,6 24,9 24,12 24,13 25,0 25,7 25,11 25,12 25,13 26,0 26,2 26,12 26,13 27,0 27,13 28,5 28,9 28,12 28,13 29,0 29,5 29,12 29,13 30,0 30,12 31,0 31,12 31,13 32,0 32,13 33,0 33,12 33,13 34,4 34,11 34,12 34,13 35,11 35,12 35,13 36,0 36,12 36,13 37,0 37,10 37,12 37,13 38,0 38,13 39,0 39,3 39,8 39,12 39,13 40,0 40,1 40,10 40,12 40,13 41,2 41,6 41,12 41,13 42,13 43,0 43,13 45,0 45,6 45,8 46,12 46,13 47,2 49,0 49,5 49,10 49,12 50,10 50,12 50,13 51,0 51,9 51,12 51,13 52,0 52,12 52,13 53,4 53,13 54,0 54,3 54,6 54,8 54,12 54,13 55,0 55,1 55,10 55,12 55,13 56,0 56,12 56,13 57,0 57,5 57,9 57,11 57,13 58,0 59,2 59,12 60,0 61,7 61,8",clean,29.9,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1000,"0,1 0,8 0,12 1,0 1,4 1,14 2,0 2,1 2,8 2,14 3,11 3,13 4,13 5,0 5,14 6,0 6,3 6,10 6,13 6,14 7,0 7,7 7,13 7,14 8,13 8,14 9,0 9,13 9,14 10,1 10,2 10,5 10,13 10,14 11,6 11,14 12,0 12,13 12,14 13,8 13,11 13,14 14,0 14,13 14,14 15,0 15,7 15,11 15,12 16,0 17,0 17,8 19,0 19,13 19,14 20,14 21,0 21,4 21,13 21,14 22,0 22,6 22,9 22,12 22,13 22,14 23,0 23,13 23,14 24,13 24,14 25,5 25,6 25,13 25,14 26,0 26,4 26,7 26,10 26,11 26,13 26,14 27,0 27,2 27,13 27,14 28,13 28,14 29,2 29,6 29,8 29,13 30,0 30,11 30,12 30,13 30,14 31,0 31,9 31,11 31,14 32,0 32,5 32,10 32,13 32,14 33,5 33,14 34,4 34,9 34,10 34,11 34,13 34,14 35,0 35,14 36,13 36,14 37,4 37,13 38,5 38,13 38,14 39,9 39,13 39,14 40,1 40,13 40,14 41,9 41,13 41,14 42,8 42,9 42,12 42,13 42,14 43,0 43,2 43,13 43,14 44,0 44,13 44,14 45,5 45,13 46,0 46,9 46,14 47,0 47,3 47,4 47,13 47,14 48,0 48,1 48,14 49,13 50,0 50,11 50,13 51,0 51,1 51,8 51,13 52,13 53,0 53,5 53,13 53,14 54,2 54,14 55,0 55,12 55,13 55,14 56,0 56,13 56,14 57,1 57,4 57,13 57,14 58,0 58,11 58,13 58,14 59,7 59,13 59,14 60,13 60,14 61,0 61,13 61,14 62,5 62,13 63,0 64,0 64,9 66,5",clean,28.0,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1002,"0,0 0,4 1,0 2,0 2,2 2,5 2,7 3,0 3,11 3,14 4,2 4,8 4,13 5,0 5,9 5,13 5,14 6,14 7,8 7,14 8,0 8,6 8,13 8,14 9,0 9,1 9,13 9,14 10,0 10,3 10,12 10,13 10,14 11,0 11,7 11,11 11,13 11,14 12,1 12,13 13,0 13,6 13,10 13,12 13,13 14,0 14,14 15,0 15,12 15,13 16,0 17,1 18,3 18,13 18,14 19,4 19,6 19,10 19,13 20,7 21,0 21,1 21,9 21,14 22,7 22,9 22,13 22,14 23,0 23,2 23,10 23,13 23,14 24,0 24,13 24,14 25,0 25,5 25,12 25,13 25,14 26,0 26,13 26,14 27,0 27,13 27,14 28,0 28,5 28,13 28,14 29,3 29,4 29,13 29,14 30,14 31,0 31,13 31,14 32,5 32,14 33,13 33,14 34,5 34,11 34,13 34,14 35,0 35,10 35,13 35,14 36,0 36,4 36,13 36,14 37,8 37,13 37,14 38,2 38,12 38,13 38,14 39,0 39,4 39,12 39,13 39,14 40,0 40,3 40,13 40,14 41,9 41,11 41,13 41,14 42,0 42,13 42,14 43,6 43,13 43,14 44,0 44,13 44,14 45,1 45,9 45,13 45,14 46,3 46,7 47,8 48,0 48,13 48,14 49,7 50,14 51,2 51,4 51,6 51,8 51,12 52,0 52,13 53,0 53,13 54,13 54,14 55,4 55,14 56,8 56,13 56,14 57,0 57,8 57,12 57,13 57,14 58,1 58,3 58,13 58,14 59,6 59,14 60,0 60,13 60,14 61,0 61,10 61,13 61,14 62,0 62,10 62,13 63,11 64,0 64,6 64,7 64,10 65,0 65,5 65,12",clean,27.8,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1003,"1,0 1,3 1,10 1,13 2,0 2,2 2,14 3,0 3,11 3,12 3,14 4,8 4,10 4,13 5,0 5,13 5,14 6,0 6,10 6,13 6,14 7,0 7,1 7,3 7,6 7,14 8,6 8,14 9,0 9,3 9,6 9,10 9,13 9,14 10,0 10,1 10,6 10,7 10,13 10,14 11,0 11,2 11,14 12,9 12,11 12,14 13,0 13,13 13,14 14,0 14,9 15,0 16,0 16,3 16,9 17,3 17,14 18,0 18,6 18,13 18,14 19,0 19,14 20,0 20,13 21,0 21,13 22,0 22,6 22,13 22,14 23,0 23,3 23,13 23,14 24,12 24,13 24,14 25,0 25,13 25,14 26,0 26,1 26,3 26,13 26,14 27,3 27,13 27,14 28,0 28,1 28,11 28,13 28,14 29,5 29,13 29,14 30,0 30,13 30,14 31,13 31,14 32,13 32,14 33,9 33,13 33,14 34,0 34,1 34,6 34,13 34,14 35,12 35,13 35,14 36,0 36,7 36,13 36,14 37,2 37,13 37,14 38,0 38,4 38,10 38,12 38,13 38,14 39,0 39,13 39,14 40,0 40,7 40,13 40,14 41,6 41,14 42,0 42,13 42,14 43,0 43,2 43,13 43,14 44,4 44,6 44,13 44,14 45,10 46,0 46,3 46,13 47,0 47,13 48,0 48,7 48,14 49,4 49,12 50,14 51,0 51,3 51,14 52,0 52,4 52,6 52,7 52,12 52,13 53,4 53,14 54,0 55,0 55,13 55,14 56,0 56,8 56,13 56,14 57,0 57,13 57,14 58,1 58,13 58,14 59,0 59,3 59,13 59,14 60,9 60,13 60,14 61,1 61,13 62,9 63,4 64,0 64,2 66,5 66,7 66,12",clean,27.8,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,2,"0,8 1,0 2,0 2,6 3,0 3,10 4,0 4,4 4,5 4,12 4,13 5,0 5,6 5,9 5,12 5,13 6,0 6,10 6,12 6,13 7,12 7,13 8,4 8,13 9,0 9,1 9,12 9,13 10,0 10,12 10,13 11,5 11,12 12,0 13,7 13,12 13,13 14,0 14,5 14,6 15,0 15,6 15,9 16,0 16,7 16,13 17,0 17,9 17,12 18,3 18,13 19,0 19,9 19,12 20,12 20,13 21,0 21,12 21,13 22,0 22,12 22,13 23,0 23,4 23,9 23,12 23,13 24,0 24,3 24,12 24,13 25,0 25,5 25,12 25,13 26,0 26,12 26,13 28,2 28,12 28,13 29,7 29,12 29,13 30,0 30,6 30,13 31,0 31,8 31,12 31,13 32,7 32,12 32,13 33,0 33,7 33,12 33,13 34,12 35,0 35,12 35,13 36,5 36,11 36,12 36,13 37,12 37,13 38,0 38,11 38,12 38,13 39,5 39,11 39,12 39,13 40,0 40,6 40,7 40,11 40,12 40,13 41,0 41,12 41,13 42,5 42,6 42,12 42,13 43,0 43,12 44,0 44,5 45,0 45,7 45,9 47,0 47,12 48,0 48,13 49,0 49,4 49,13 50,0 50,12 50,13 51,0 51,3 51,4 51,12 51,13 52,0 52,11 52,12 52,13 53,0 53,5 53,11 53,12 53,13 54,12 54,13 55,13 56,9 56,12 56,13 57,9 57,13 58,0 59,0 60,0 60,4 60,13 61,0",clean,31.2,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1007,"0,0 0,11 1,11 2,0 3,4 3,7 4,5 4,6 5,13 5,14 6,0 6,9 6,13 6,14 7,13 7,14 8,4 8,13 8,14 9,0 9,13 9,14 10,11 10,13 10,14 11,0 11,3 11,5 11,13 11,14 12,1 12,10 12,14 13,0 13,10 13,13 13,14 14,0 14,11 15,0 15,10 16,0 16,14 17,0 17,4 17,13 18,0 18,8 18,14 19,0 19,14 20,0 20,11 20,13 20,14 21,0 21,1 21,6 21,8 21,14 22,1 22,10 22,13 22,14 23,6 23,13 23,14 24,0 24,13 24,14 25,7 25,12 25,13 25,14 26,0 26,3 26,6 26,9 26,13 26,14 27,0 27,13 27,14 28,2 28,13 29,13 29,14 30,0 30,10 30,12 30,13 30,14 31,0 31,1 31,10 31,13 31,14 32,0 32,6 32,9 32,14 33,0 33,3 33,13 33,14 34,0 34,14 35,0 35,4 35,14 36,0 36,13 36,14 37,3 37,13 37,14 38,9 38,13 38,14 39,13 39,14 40,0 40,5 40,10 40,12 40,13 40,14 41,0 41,12 41,13 41,14 42,13 42,14 43,0 43,4 43,8 43,13 43,14 44,0 44,13 44,14 45,0 45,8 45,12 45,13 45,14 46,11 46,13 46,14 47,14 48,14 49,3 49,14 50,0 50,4 50,14 51,4 51,12 52,14 53,14 54,7 54,13 54,14 55,0 55,4 55,8 55,14 56,1 56,8 56,13 56,14 57,0 57,4 57,13 57,14 58,5 58,9 58,11 58,12 58,13 58,14 59,0 59,2 59,3 59,6 59,8 59,9 59,13 59,14 60,13 60,14 61,0 61,2 61,11 61,14 62,0 63,0 63,9 64,0 64,1 64,5",clean,26.4,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1011,"0,0 1,13 2,0 2,5 2,14 3,1 3,2 3,3 3,13 4,4 4,5 4,11 4,13 4,14 5,0 5,5 5,7 5,10 5,13 5,14 6,0 6,2 6,14 7,0 7,4 7,9 7,13 7,14 8,8 8,9 8,14 9,0 9,9 9,13 9,14 10,13 10,14 11,0 11,12 11,13 11,14 12,13 12,14 13,13 14,0 14,7 14,14 15,14 16,14 17,7 17,13 18,0 18,5 18,14 19,0 19,14 20,8 21,0 21,11 21,13 21,14 22,0 22,13 22,14 23,0 23,3 23,8 23,14 24,0 24,6 24,12 24,13 24,14 25,0 25,14 26,0 26,5 26,7 26,14 27,0 27,4 27,13 27,14 28,0 28,14 29,12 29,13 30,10 30,13 30,14 31,3 31,13 31,14 32,0 32,7 32,13 32,14 33,0 33,8 33,13 33,14 34,0 34,13 34,14 35,13 35,14 36,0 36,1 36,12 36,13 36,14 37,3 37,4 37,11 37,13 37,14 38,0 38,8 38,11 38,12 38,13 38,14 39,0 39,11 39,13 39,14 40,0 40,12 40,13 40,14 41,13 41,14 42,9 42,13 42,14 43,0 43,14 44,0 44,2 44,7 44,8 44,13 44,14 45,0 45,1 45,12 46,0 46,8 47,0 47,11 47,13 47,14 48,0 48,6 48,13 48,14 49,10 49,14 50,12 50,13 51,13 51,14 52,10 52,13 52,14 53,0 53,1 53,2 53,13 55,0 55,13 55,14 56,0 56,13 56,14 57,0 57,2 57,6 57,13 57,14 58,8 58,10 58,13 58,14 59,13 59,14 60,0 60,14 61,0 61,14 63,0 64,0 64,12 64,13 65,3 65,5 65,6 65,7 65,12 65,13 66,0",clean,26.6,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,3,"0,0 1,0 2,4 2,7 3,0 4,0 4,12 4,13 5,12 5,13 6,0 6,1 6,8 6,12 6,13 7,10 7,13 8,0 8,10 8,12 8,13 9,0 9,4 9,11 9,12 9,13 10,0 10,3 10,12 10,13 11,0 11,1 11,3 12,1 12,5 12,12 13,0 14,0 15,0 15,7 15,9 15,13 16,2 16,12 16,13 17,11 18,0 18,13 19,0 19,10 19,12 19,13 20,0 20,2 20,12 20,13 21,0 21,9 21,12 21,13 22,12 22,13 23,0 23,12 23,13 24,0 24,12 24,13 25,12 25,13 26,0 26,12 26,13 27,7 27,10 27,12 28,0 28,13 29,0 29,8 29,12 29,13 30,1 30,12 30,13 31,0 31,12 31,13 32,0 32,11 32,13 33,0 33,2 33,12 33,13 34,0 34,1 34,13 35,0 35,8 35,12 35,13 36,12 36,13 37,0 37,12 37,13 38,6 38,12 38,13 39,0 39,7 39,12 39,13 40,8 40,12 40,13 41,0 41,12 41,13 42,0 42,12 42,13 43,0 43,7 43,12 43,13 44,0 44,12 45,0 45,10 47,0 48,2 48,3 48,12 48,13 50,12 50,13 51,0 51,2 51,12 51,13 52,9 52,12 52,13 53,2 53,3 53,4 53,12 53,13 54,0 54,1 54,2 54,12 54,13 55,0 55,12 55,13 56,11 56,12 56,13 57,3 57,12 57,13 58,0 58,12 58,13 59,0 59,4 60,0 61,0 61,7 61,10 61,12",clean,29.7,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1024,"0,6 0,13 2,12 3,0 3,5 3,7 3,13 4,7 5,6 5,13 5,14 6,0 6,9 6,13 6,14 7,0 7,13 7,14 8,11 8,13 8,14 9,0 9,1 9,13 9,14 10,0 10,13 10,14 11,0 11,13 11,14 12,12 13,0 13,13 14,0 14,3 14,8 14,13 16,11 16,14 17,0 17,12 18,2 18,3 18,7 18,12 18,14 19,0 20,10 20,13 21,1 21,4 21,9 21,13 22,0 22,4 22,5 22,13 22,14 23,0 23,13 23,14 24,0 24,12 24,13 24,14 25,3 25,7 25,13 25,14 26,0 26,12 26,13 26,14 27,0 27,4 27,5 27,9 27,10 27,12 27,13 27,14 28,6 28,14 29,13 30,0 30,13 30,14 31,0 31,2 31,7 31,10 31,12 31,13 31,14 32,0 32,14 33,5 33,8 33,14 34,0 34,14 35,0 35,3 35,13 35,14 36,0 36,14 37,13 37,14 38,0 38,12 38,13 38,14 39,0 39,2 39,9 39,13 39,14 40,0 40,6 40,13 40,14 41,14 42,0 42,5 42,11 42,12 42,13 42,14 43,0 43,10 43,12 43,13 43,14 44,0 44,6 44,14 45,0 45,13 45,14 46,7 46,14 47,0 47,10 47,14 48,0 48,5 48,10 48,14 49,0 49,7 50,0 50,11 51,2 51,7 52,0 52,5 52,14 53,0 53,2 53,6 53,8 54,10 54,13 55,13 55,14 56,0 56,13 56,14 57,0 57,13 57,14 58,0 58,5 58,13 58,14 59,0 59,11 59,13 59,14 60,0 60,1 60,5 60,12 60,13 60,14 61,0 61,6 61,13 61,14 62,6 62,12 62,13 63,0 63,9 63,13 64,0 64,6 65,0 66,7",clean,27.6,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1015,"0,4 0,12 0,14 1,0 1,6 2,3 2,6 2,8 2,13 2,14 3,0 4,1 4,13 5,0 5,13 5,14 6,0 6,5 6,9 6,13 6,14 7,0 7,4 7,13 7,14 8,1 8,12 8,13 8,14 9,11 9,12 9,13 9,14 10,0 10,13 10,14 11,7 11,13 12,13 12,14 13,13 14,1 15,0 15,12 16,12 17,0 17,7 17,14 18,13 18,14 19,0 19,14 20,2 20,13 20,14 21,1 21,5 21,7 21,13 21,14 22,10 22,12 22,13 22,14 23,0 23,12 23,13 23,14 24,0 24,6 24,10 24,12 24,13 24,14 25,0 25,13 25,14 26,0 26,13 26,14 27,0 27,4 27,12 27,13 27,14 28,4 28,13 28,14 29,0 29,14 30,0 30,9 30,13 30,14 31,13 31,14 32,0 32,13 32,14 33,5 33,6 33,14 34,0 34,14 35,2 35,3 35,5 35,13 35,14 36,0 36,3 36,13 36,14 37,0 37,14 38,0 38,1 38,2 38,3 38,13 38,14 39,0 39,7 39,12 39,13 39,14 40,0 40,6 40,13 40,14 41,3 41,13 41,14 42,0 42,3 42,13 42,14 43,0 43,1 43,13 43,14 44,3 44,6 44,11 44,13 44,14 45,7 45,14 46,12 46,14 47,0 47,6 47,14 48,1 48,14 49,0 49,13 49,14 50,6 50,8 50,9 50,13 52,0 52,6 52,10 53,0 54,7 54,10 54,11 54,13 54,14 55,0 55,13 55,14 56,0 56,13 56,14 57,0 57,8 57,13 57,14 58,6 58,13 58,14 59,0 59,3 59,13 59,14 60,1 60,13 60,14 61,0 61,13 61,14 62,1 62,13 63,0 63,6 64,0 64,3 65,0",clean,27.3,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,4,"0,0 1,0 1,9 2,7 3,0 4,0 4,7 4,12 4,13 5,0 5,12 5,13 6,0 6,7 6,12 6,13 7,0 7,2 7,12 7,13 8,7 8,12 8,13 9,0 9,5 9,12 9,13 10,0 10,4 10,12 10,13 11,6 11,12 11,13 12,6 12,13 13,0 14,0 15,0 16,0 16,3 16,5 16,12 17,10 17,12 17,13 18,0 18,4 18,5 18,12 19,0 19,8 19,10 19,12 19,13 20,0 20,6 20,12 20,13 21,0 21,12 21,13 22,12 22,13 23,9 23,11 23,12 23,13 24,0 24,12 24,13 25,0 25,12 25,13 26,10 26,12 27,12 27,13 28,0 28,13 29,2 29,12 29,13 30,0 30,4 30,12 30,13 31,5 31,9 31,12 31,13 32,12 32,13 33,0 33,5 33,10 33,12 33,13 34,0 34,5 34,12 35,12 35,13 36,0 36,12 36,13 37,0 37,8 37,12 37,13 38,0 38,11 38,12 38,13 39,0 39,11 39,12 39,13 40,0 40,10 40,12 40,13 41,0 41,13 43,0 43,10 43,11 43,12 43,13 44,2 44,13 45,0 46,0 46,2 46,3 47,0 47,6 49,1 49,11 49,12 50,2 50,4 50,12 50,13 51,0 51,12 51,13 52,1 52,12 52,13 53,0 53,4 53,7 53,9 53,12 53,13 54,0 54,12 54,13 55,0 55,2 55,13 56,4 56,8 56,12 56,13 57,0 57,12 57,13 58,0 58,12 58,13 59,13 60,0",clean,31.2,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1019,"0,0 0,3 1,0 1,4 1,7 2,0 2,4 2,5 2,7 3,0 3,1 5,0 5,1 5,11 5,13 5,14 6,0 6,7 6,12 6,13 6,14 7,0 7,13 7,14 8,7 8,13 8,14 9,0 9,4 9,9 9,13 9,14 10,13 10,14 11,12 11,13 11,14 12,8 12,9 13,13 13,14 15,0 15,1 16,4 16,9 17,14 18,0 18,13 18,14 19,0 19,12 19,14 20,13 21,0 22,0 22,10 22,11 22,13 22,14 23,0 23,1 23,8 23,10 23,14 24,0 24,11 24,13 24,14 25,0 25,13 25,14 26,0 26,13 26,14 27,2 27,13 27,14 28,0 28,13 28,14 29,0 29,13 29,14 30,0 30,2 30,13 30,14 31,1 31,10 31,13 31,14 32,5 32,13 32,14 33,13 33,14 34,1 34,10 34,11 34,13 34,14 35,0 35,1 35,4 35,5 35,8 35,9 35,10 35,13 35,14 36,0 36,1 36,13 36,14 37,8 37,10 37,13 37,14 38,0 38,1 38,4 38,12 38,13 38,14 39,13 39,14 40,0 40,11 40,13 40,14 41,0 41,6 41,9 41,14 42,0 42,2 42,10 42,12 42,13 42,14 43,0 43,6 43,14 44,0 44,2 44,9 44,12 44,14 45,14 46,6 46,13 46,14 47,0 47,1 47,13 48,0 48,13 48,14 49,0 49,10 49,14 50,0 51,0 52,2 52,13 52,14 53,5 53,13 53,14 54,8 54,13 54,14 55,0 55,13 55,14 56,3 56,9 56,14 57,0 57,5 57,13 57,14 58,13 58,14 59,0 59,14 60,13 60,14 61,0 61,13 61,14 62,5 62,9 62,13 63,0 63,2 64,14 65,0 65,10 66,0 66,3",clean,29.8,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1049,"0,7 1,0 2,0 2,5 2,14 3,0 3,9 4,14 5,0 5,5 5,6 5,13 5,14 6,0 6,5 6,12 6,13 6,14 7,0 7,6 7,9 7,13 7,14 8,7 8,8 8,13 8,14 9,0 9,4 9,8 9,11 9,13 9,14 10,6 10,13 11,2 11,12 11,14 12,13 12,14 13,0 13,1 13,13 13,14 14,1 14,4 14,14 15,14 16,0 16,1 16,13 16,14 17,0 18,11 18,13 19,0 19,13 20,0 20,5 21,0 21,2 21,4 21,8 21,13 21,14 22,0 22,1 22,3 22,13 22,14 23,5 23,13 23,14 24,0 24,13 24,14 25,0 25,11 25,13 25,14 26,0 26,12 26,13 26,14 27,0 27,13 27,14 28,0 28,9 28,13 29,0 29,13 29,14 30,0 30,11 30,13 30,14 31,0 31,13 31,14 32,0 32,13 32,14 33,13 33,14 34,0 34,2 34,13 34,14 35,0 35,10 35,13 35,14 36,0 36,13 36,14 37,9 37,13 38,0 38,3 38,8 38,14 39,6 39,13 39,14 40,0 40,4 40,12 40,13 40,14 41,7 41,13 41,14 42,0 42,5 42,13 42,14 43,0 43,3 43,4 43,13 43,14 44,0 44,13 44,14 45,6 45,8 45,14 46,14 47,6 47,10 47,14 48,0 48,14 50,0 50,7 50,9 51,0 51,7 51,12 51,14 52,0 53,0 53,3 53,13 53,14 55,0 55,4 55,13 55,14 56,13 56,14 57,0 57,4 57,9 57,12 57,13 57,14 58,13 58,14 59,0 59,1 59,9 59,10 59,13 59,14 60,2 60,10 60,14 61,13 62,0 62,13 63,0 63,7 63,14 64,0 64,14 65,4 65,9 66,0 66,8",clean,30.0,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,5,"0,12 1,0 1,10 1,12 1,13 2,0 2,6 2,10 3,5 4,12 4,13 5,0 5,12 5,13 6,0 6,13 7,12 7,13 8,0 8,12 8,13 9,7 9,8 9,12 9,13 10,12 10,13 11,0 11,6 11,12 12,12 13,7 13,13 14,8 14,9 14,13 15,0 15,11 15,13 16,0 16,11 16,13 17,0 17,8 17,10 17,12 17,13 18,1 18,5 18,13 19,7 19,8 19,12 20,0 20,1 20,7 20,12 20,13 21,0 21,11 21,12 21,13 22,0 22,12 22,13 23,12 23,13 24,0 24,4 24,8 24,11 24,12 24,13 25,0 25,1 25,11 25,12 25,13 26,0 26,2 26,12 26,13 27,13 28,7 28,9 28,10 28,12 28,13 29,7 29,12 30,0 30,11 30,12 30,13 31,0 31,1 31,13 32,12 32,13 33,0 33,6 33,8 33,12 33,13 34,1 34,12 34,13 35,0 35,12 35,13 36,0 36,12 36,13 37,0 37,6 37,12 37,13 38,0 38,12 38,13 39,0 39,13 40,9 40,12 40,13 41,0 41,12 41,13 42,12 43,9 43,10 43,12 44,12 44,13 45,0 46,0 46,11 47,2 47,6 47,9 48,0 48,2 49,0 49,6 49,12 50,1 50,10 50,13 51,0 51,12 51,13 52,1 52,12 52,13 53,13 54,12 54,13 55,0 55,12 55,13 56,0 56,9 56,12 56,13 57,0 57,1 57,12 57,13 58,0 59,0 59,9 60,0 60,13 61,13",clean,34.9,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1059,"0,0 1,0 1,3 1,4 1,8 1,13 2,0 2,5 3,8 4,0 4,2 4,6 4,7 4,13 5,9 5,11 5,12 5,13 5,14 6,11 6,13 6,14 7,0 7,13 7,14 8,13 8,14 9,1 9,8 9,13 9,14 10,13 10,14 11,14 12,8 12,10 13,0 13,5 14,0 15,0 15,13 15,14 16,0 16,3 16,8 17,0 17,2 17,3 17,6 18,0 18,10 19,0 19,5 19,7 19,8 19,14 20,0 20,9 20,14 21,13 21,14 22,0 22,4 22,9 22,13 22,14 23,1 23,13 23,14 24,0 24,2 24,13 24,14 25,12 25,13 25,14 26,0 26,12 26,13 26,14 27,1 27,13 27,14 28,0 28,3 28,13 28,14 29,0 29,1 29,14 30,0 30,1 30,4 30,13 30,14 31,0 31,1 31,6 31,13 31,14 32,0 32,13 32,14 33,1 33,13 33,14 34,0 34,8 34,10 34,13 34,14 35,0 35,2 35,5 35,6 35,8 35,13 35,14 36,0 36,9 36,11 36,13 37,0 37,2 37,5 37,13 37,14 38,0 38,13 38,14 39,0 39,11 39,12 39,13 39,14 40,0 40,3 40,13 40,14 41,13 41,14 42,0 42,1 42,13 42,14 43,13 43,14 44,0 44,6 44,14 45,0 45,14 46,0 46,10 46,14 47,0 47,13 47,14 48,0 48,13 48,14 49,0 49,2 50,3 51,0 51,14 52,0 52,6 53,12 54,12 54,13 55,13 55,14 56,2 56,4 56,5 56,6 56,13 56,14 57,0 57,13 57,14 58,1 58,14 59,0 59,4 59,6 59,13 59,14 60,13 60,14 61,0 61,13 61,14 63,0 63,6 64,0 64,2 64,5 66,5 66,11",clean,31.1,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1071,"0,2 0,5 0,7 1,7 1,13 2,0 3,0 3,7 4,4 5,0 5,13 5,14 6,0 6,5 6,14 7,0 7,1 7,6 7,13 7,14 8,13 8,14 9,0 9,2 9,10 9,13 9,14 10,0 10,3 10,13 10,14 11,0 11,4 11,14 12,2 12,7 12,11 12,13 12,14 13,0 13,3 13,13 13,14 14,0 14,4 14,13 14,14 15,0 15,2 15,4 15,6 16,6 17,0 17,14 18,0 18,3 19,0 19,13 19,14 20,3 20,7 20,13 21,0 21,8 21,12 21,14 22,0 22,2 22,3 22,13 22,14 23,1 23,4 23,9 23,14 24,0 24,13 24,14 25,13 25,14 26,5 26,9 26,11 26,13 26,14 27,13 27,14 28,0 28,3 28,6 28,13 28,14 29,0 29,3 29,13 30,0 30,14 31,13 31,14 32,0 32,2 32,11 32,13 32,14 33,14 34,0 34,14 35,0 35,9 35,12 35,13 35,14 36,0 36,14 37,8 37,9 37,13 37,14 38,0 38,13 38,14 39,7 39,13 39,14 40,0 40,6 40,10 40,11 40,13 40,14 41,1 41,13 41,14 42,1 42,3 42,13 42,14 43,1 43,4 43,14 44,13 44,14 45,2 45,4 45,13 45,14 46,10 46,13 46,14 47,0 47,7 47,14 48,12 48,13 48,14 50,12 51,0 52,0 52,4 52,8 52,13 52,14 53,0 53,14 54,14 55,10 55,13 55,14 56,2 56,13 56,14 57,13 57,14 58,6 58,11 58,13 58,14 59,2 59,4 59,5 59,7 59,13 59,14 60,9 60,10 60,13 60,14 61,0 61,7 61,13 62,13 62,14 63,0 63,4 63,9 64,0 64,1 64,13 64,14 65,2 65,6",clean,31.5,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,6,"1,0 2,3 2,6 2,9 2,12 3,12 4,0 4,12 4,13 5,0 5,12 5,13 6,8 6,12 6,13 7,0 7,2 7,12 7,13 8,0 8,12 8,13 9,0 9,2 9,12 9,13 10,0 10,2 10,6 10,12 10,13 11,12 12,0 12,13 13,0 13,1 13,12 13,13 14,0 14,2 14,13 16,0 16,2 17,0 17,8 17,11 18,6 18,12 19,8 19,9 19,12 19,13 20,0 20,4 20,11 20,12 20,13 21,10 21,11 21,12 21,13 22,0 22,12 22,13 23,12 23,13 24,0 24,12 24,13 25,4 25,7 25,8 25,12 25,13 26,12 26,13 27,0 27,11 27,12 27,13 28,11 28,13 29,0 29,12 29,13 30,2 30,5 30,12 30,13 31,0 31,12 31,13 32,0 32,12 32,13 33,0 33,10 33,11 33,12 33,13 34,0 34,7 34,12 35,0 35,7 35,9 35,12 35,13 36,12 36,13 37,0 37,12 37,13 38,12 38,13 39,0 39,3 39,4 39,12 39,13 40,5 40,6 40,11 40,12 40,13 41,0 41,12 41,13 42,12 42,13 45,0 45,8 46,13 47,0 47,7 47,11 48,0 48,2 48,4 48,11 49,0 49,6 49,8 49,12 50,4 50,13 51,0 51,12 51,13 52,0 52,6 52,12 52,13 53,12 53,13 54,0 54,4 54,12 54,13 55,0 55,6 55,13 56,0 56,12 56,13 57,0 57,6 57,8 57,13 58,11 59,0 59,12 60,0 60,12",clean,33.2,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1087,"1,0 1,11 1,13 2,0 2,3 2,14 3,0 3,1 3,13 4,12 5,0 5,13 5,14 6,2 6,7 6,13 6,14 7,0 7,13 7,14 8,1 8,11 8,14 9,13 9,14 10,0 10,2 10,3 10,14 11,3 11,9 11,14 12,0 12,11 12,13 13,0 13,2 13,7 13,13 13,14 14,0 14,5 14,14 15,14 16,1 16,3 16,14 17,0 18,7 18,11 18,14 19,0 19,2 19,14 20,0 20,9 20,10 20,13 20,14 21,12 21,14 22,3 22,5 22,6 22,13 22,14 23,0 23,3 23,13 23,14 24,10 24,12 24,14 25,10 25,13 25,14 26,0 26,13 26,14 27,7 27,8 27,13 27,14 28,0 28,14 29,13 29,14 30,0 30,3 30,7 30,13 30,14 31,2 31,5 31,7 31,13 31,14 32,0 32,10 32,14 33,7 33,9 33,13 33,14 34,0 34,6 34,14 35,0 35,9 35,12 35,13 35,14 36,0 36,11 36,14 37,13 37,14 38,0 38,3 38,7 38,13 38,14 39,7 39,11 39,13 39,14 40,0 40,13 40,14 41,5 41,13 41,14 42,0 42,1 42,2 42,13 42,14 43,8 43,10 43,14 44,0 44,1 44,13 44,14 45,0 45,13 45,14 46,6 46,14 47,0 47,5 47,13 47,14 48,0 48,8 48,14 49,0 49,14 50,8 50,11 51,0 51,2 52,6 52,13 52,14 53,0 53,1 53,13 54,0 54,9 54,14 55,0 55,12 55,13 55,14 56,0 56,13 56,14 57,0 57,10 57,12 57,13 57,14 58,0 58,14 59,0 59,13 59,14 60,13 60,14 61,13 61,14 62,4 62,6 63,2 63,3 63,13 64,8 64,14 65,11 66,0",clean,27.4,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1092,"0,0 0,7 1,0 1,1 1,2 1,5 1,9 1,13 2,0 3,13 4,0 4,5 4,13 5,0 5,13 5,14 6,0 6,5 6,13 6,14 7,0 7,7 7,14 8,14 9,0 9,1 9,5 9,6 9,13 9,14 10,0 10,14 11,0 11,6 11,8 11,13 11,14 12,5 12,10 13,0 13,13 13,14 14,1 14,13 14,14 15,0 15,9 17,0 17,10 17,12 18,0 19,0 19,7 19,10 20,0 20,7 20,14 21,13 21,14 22,1 22,12 22,13 22,14 23,3 23,4 23,6 23,11 23,12 23,13 23,14 24,0 24,13 24,14 25,13 25,14 26,0 26,3 26,13 26,14 27,13 27,14 28,0 28,10 28,12 28,13 28,14 30,5 30,13 30,14 31,0 31,1 31,13 31,14 32,0 32,7 32,13 32,14 33,11 33,14 34,2 34,14 35,0 35,13 35,14 36,0 36,4 36,6 36,13 36,14 37,13 37,14 38,0 38,9 38,12 38,14 39,0 39,4 39,13 39,14 40,0 40,1 40,5 40,7 40,13 40,14 41,13 41,14 42,0 42,2 42,12 42,13 42,14 43,0 43,13 43,14 44,0 44,14 45,0 45,1 45,3 45,11 45,14 46,10 46,12 46,14 47,0 47,9 47,14 48,2 48,5 48,14 49,14 50,14 51,0 51,7 51,13 52,0 53,0 53,13 54,14 55,6 55,13 55,14 56,0 56,6 56,7 56,10 56,13 56,14 57,8 57,13 57,14 58,4 58,8 58,12 58,14 59,0 59,3 59,4 59,10 59,13 59,14 60,0 60,9 60,11 60,13 60,14 61,0 61,14 62,0 62,7 62,13 63,0 63,11 64,0 64,5 64,7 64,13 64,14 65,0 65,8",clean,28.2,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,7,"0,0 0,13 1,0 1,5 1,9 2,0 2,3 2,12 3,0 4,0 4,11 4,12 4,13 5,12 6,9 6,13 7,6 7,7 7,9 7,12 7,13 8,12 8,13 9,0 9,12 9,13 10,8 10,9 10,12 10,13 11,0 11,12 12,2 12,11 12,12 12,13 13,7 14,0 14,2 14,6 15,3 16,0 16,12 16,13 17,0 17,7 17,12 17,13 18,0 18,7 18,12 19,0 19,3 19,4 20,12 20,13 21,12 21,13 22,0 22,7 22,12 22,13 23,0 23,12 23,13 24,0 24,11 24,12 24,13 25,0 25,12 25,13 26,9 26,10 26,11 26,13 27,10 27,12 27,13 28,6 28,8 28,12 28,13 29,9 29,10 29,12 29,13 30,0 30,4 30,6 30,8 30,13 31,0 31,6 31,13 32,0 32,12 32,13 33,12 33,13 34,13 35,0 35,9 35,11 35,12 35,13 36,0 36,11 36,12 36,13 37,0 37,12 37,13 38,11 38,12 38,13 39,12 39,13 40,10 40,12 40,13 41,12 41,13 42,9 42,13 43,12 43,13 44,0 44,4 44,7 44,13 45,0 46,5 46,9 46,12 46,13 47,2 47,3 47,9 48,0 48,5 48,7 48,12 48,13 49,0 50,1 50,13 51,0 51,12 51,13 52,0 52,13 53,12 53,13 54,0 54,4 54,9 54,13 55,0 55,2 55,12 55,13 56,0 56,12 56,13 57,0 57,3 57,12 58,3 58,12 59,13 60,0 60,9 61,10",clean,29.6,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1005,"1,8 2,0 2,4 2,10 2,14 3,0 3,13 3,14 4,0 4,6 5,0 5,7 5,14 6,0 6,13 6,14 7,0 7,13 7,14 8,13 8,14 9,0 9,13 9,14 10,13 10,14 11,0 11,14 12,3 12,13 12,14 13,0 13,13 14,0 14,6 14,10 15,14 17,7 18,8 18,14 19,0 19,8 19,10 19,12 19,13 19,14 20,0 20,4 20,5 20,14 21,0 21,10 21,13 21,14 22,0 22,2 22,4 22,12 22,13 22,14 23,0 23,8 23,13 23,14 24,1 24,4 24,13 24,14 25,0 25,9 25,13 25,14 26,0 26,7 26,13 26,14 27,0 27,11 27,13 27,14 28,8 28,10 28,13 28,14 29,4 29,11 29,14 30,13 30,14 31,0 31,1 31,14 32,0 32,3 32,14 33,6 33,11 33,12 33,13 33,14 34,0 34,2 34,14 35,0 35,6 35,13 35,14 36,0 36,9 36,11 36,13 36,14 37,4 37,14 38,0 38,13 38,14 39,0 39,1 39,13 39,14 40,0 40,7 40,8 40,10 40,14 41,0 41,8 41,13 41,14 42,13 42,14 43,0 43,2 43,13 43,14 44,7 44,12 44,13 44,14 45,0 45,3 45,13 45,14 46,0 46,4 47,0 48,3 48,13 48,14 49,14 50,0 51,0 51,3 52,0 52,1 52,10 52,13 52,14 53,0 54,5 54,13 54,14 55,0 55,6 55,7 55,9 55,13 55,14 56,3 56,7 56,13 56,14 57,0 57,8 57,13 57,14 58,11 58,13 58,14 59,0 59,2 59,7 59,8 59,12 59,13 59,14 60,0 60,13 60,14 61,3 61,13 61,14 63,13 64,0 64,4 64,7 64,14 65,0 65,5 66,7",clean,26.2,0
mpic_top_rev1,2c14372f0cca5e47,drc-4a7473b,1038,"0,0 0,9 0,10 0,11 1,0 1,6 1,7 2,0 2,13 4,0 4,1 4,14 5,0 5,13 5,14 6,0 6,1 6,5 6,6 6,11 6,13 6,14 7,0 7,8 7,13 7,14 8,2 8,13 8,14 9,0 9,2 9,7 9,13 9,14 10,0 10,5 10,13 10,14 11,0 11,10 11,14 12,13 13,0 13,7 13,10 13,14 14,0 14,4 14,8 14,14 15,0 16,8 17,0 17,5 17,14 18,5 18,12 18,13 19,0 19,4 19,13 20,3 20,14 21,10 21,12 21,13 21,14 22,0 22,13 22,14 23,0 23,13 23,14 24,0 24,7 24,12 24,13 24,14 25,13 25,14 26,11 26,13 26,14 27,0 27,5 27,13 27,14 28,0 28,14 29,9 29,14 30,0 30,4 30,14 31,9 31,13 31,14 32,0 32,5 32,12 32,14 33,13 33,14 34,0 34,5 34,11 34,13 34,14 35,0 35,2 35,13 35,14 36,2 36,8 36,10 36,11 36,13 36,14 37,0 37,4 37,14 38,0 38,7 38,13 38,14 39,0 39,8 39,13 39,14 40,0 40,1 40,3 40,13 40,14 41,2 41,13 41,14 42,6 42,13 42,14 43,0 43,4 43,13 43,14 44,13 44,14 46,0 46,8 46,13 46,14 47,0 47,13 48,0 48,2 48,12 48,14 49,3 49,13 49,14 50,7 51,0 52,0 52,1 52,8 52,13 52,14 53,0 53,3 53,6 54,13 55,3 55,5 55,11 55,13 55,14 56,1 56,13 56,14 57,0 57,13 57,14 58,13 58,14 59,0 59,13 59,14 60,4 60,13 60,14 61,14 62,14 63,0 63,5 63,7 63,12 63,13 64,3 64,6 64,7 65,0 65,2",clean,26.9,0
mpic_top_d6,093e77e061138ffe,drc-4a7473b,8,"0,0 1,0 1,10 2,11 2,13 3,12 4,0 4,1 4,8 4,12 4,13 5,0 5,12 5,13 6,0 6,12 6,13 7,1 7,6 7,12 7,13 8,0 8,12 8,13 9,0 9,12 9,13 10,0 10,13 11,12 11,13 12,11 12,12 13,0 13,3 13,13 14,0 14,13 15,2 15,13 16,0 16,13 17,0 17,5 17,9 17,12 18,0 18,6 18,13 19,4 19,9 19,13 20,0 20,11 20,12 20,13 21,0 21,12 21,13 22,0 22,1 22,13 23,0 23,8 23,13 24,0 24,4 24,12 24,13 25,5 25,12 25,13 26,0 26,7 26,12 26,13 27,12 28,12 28,13 29,0 29,12 29,13 30,12 30,13 31,0 31,11 31,13 32,0 32,6 32,12 32,13 33,0 33,12 33,13 34,4 34,12 34,13 35,0 35,12 35,13 36,0 36,12 36,13 37,0 37,10 37,11 37,12 37,13 38,12 38,13 39,11 39,12 39,13 40,13 41,0 41,3 41,11 41,12 42,0 42,3 42,8 42,12 42,13 43,0 43,7 43,12 44,0 44,13 45,0 46,2 46,7 47,0 47,11 48,0 48,9 48,12 49,0 49,12 49,13 50,7 50,11 50,13 51,0 51,12 51,13 52,0 52,3 52,10 52,12 52,13 53,0 53,12 53,13 54,5 54,12 54,13 55,0 55,1 55,8 55,9 55,12 55,13 56,3 56,12 56,13 57,12 57,13 58,0 59,2 59,6 59,13 60,0 60,8 60,13",clean,28.6,0
mpic_top_rev1,e4613724d02ba5ad,Y10,1,"0,7 0,10 1,0 2,0 2,13 3,0 3,3 3,5 3,8 4,1 4,13 5,0 5,10 5,13 5,14 6,4 6,7 6,12 6,13 6,14 7,0 7,13 7,14 8,1 8,14 9,0 9,10 9,12 9,13 9,14 10,7 10,9 10,14 11,12 11,13 11,14 12,13 12,14 13,0 13,13 15,0 15,3 15,11 15,14 16,12 16,14 17,0 17,9 17,10 17,13 18,0 18,7 18,9 19,0 19,13 20,0 20,14 21,0 21,13 21,14 22,0 22,2 22,13 22,14 23,13 23,14 24,3 24,6 24,9 24,13 24,14 25,7 25,12 25,13 25,14 26,0 26,2 26,12 26,13 26,14 27,0 27,13 27,14 28,5 28,9 28,13 28,14 29,0 29,5 29,10 29,12 30,0 30,14 31,0 31,2 31,14 32,0 32,13 32,14 33,12 33,13 33,14 34,0 34,4 34,11 34,13 34,14 35,11 35,14 36,0 36,13 36,14 37,10 37,14 38,0 38,13 38,14 39,0 39,3 39,8 39,13 39,14 40,0 40,1 40,10 40,13 40,14 41,2 41,6 41,13 41,14 42,13 42,14 43,0 43,13 43,14 44,13 44,14 45,6 45,8 46,13 46,14 47,0 47,2 47,14 48,14 49,0 49,5 49,10 50,10 51,0 51,9 51,12 51,13 52,0 52,13 52,14 53,4 53,14 54,0 54,3 54,6 54,8 54,14 55,0 55,1 55,10 55,13 55,14 56,0 56,13 56,14 57,0 57,5 57,9 57,11 57,13 57,14 58,0 58,13 58,14 59,2 59,12 59,13 59,14 60,0 60,13 60,14 61,0 61,7 61,8 61,14 62,2 62,9 63,12 63,13 64,0 64,5 64,13 65,0 65,8",clean,37.5,0
mpic_tile,7540815e813c9a96,Y02,0,"0,2 0,6 0,8 0,9 0,11 0,12 1,0 1,1 1,2 1,3 1,4 1,5 1,7 1,8 1,9 1,13 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,9 2,11 2,13 3,0 3,1 3,2 3,4 3,6 3,8 3,9 3,11 3,12",clean,0.0,0
mpic_tile_1125,1e5f0655735702d6,Y05,0,"0,0 0,2 0,3 0,6 0,8 0,9 0,11 1,0 1,1 1,2 1,3 1,4 1,5 1,7 1,8 1,9 1,13 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,9 2,11 2,13 3,0 3,1 3,2 3,4 3,6 3,8 3,9 3,11",clean,0.0,0
mpic_tile_lp,0a34cc1e342c060c,Y08,0,"0,2 0,5 0,6 0,9 0,11 0,12 1,0 1,1 1,2 1,3 1,4 1,5 1,7 1,8 1,9 1,11 1,13 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,9 2,11 2,13 3,0 3,1 3,2 3,4 3,6 3,8 3,9 3,11 3,12",clean,0.0,0
mpic_tile_d6,92e53b814ff5af67,Y14,0,"0,1 0,2 0,3 0,5 0,6 0,8 0,9 0,11 1,0 1,1 1,2 1,3 1,4 1,5 1,6 1,7 1,8 1,9 2,0 2,1 2,2 2,3 2,4 2,5 2,6 2,7 2,9 2,11 3,0 3,1 3,2 3,4 3,6 3,8 3,9 3,11",clean,0.0,0
mpic_top_d6,b805a370523f0bed,Y15,0,"0,7 0,12 0,13 1,0 2,0 2,2 3,0 3,12 4,0 4,11 4,12 4,13 5,0 5,4 5,12 6,0 6,2 6,12 6,13 7,0 7,9 7,12 7,13 8,12 8,13 9,3 9,12 9,13 10,0 10,12 10,13 11,0 11,1 12,1 12,13 13,0 13,12 14,0 14,2 14,7 14,10 14,12 15,5 15,12 16,0 17,0 17,2 17,12 17,13 18,0 18,11 18,12 18,13 19,10 19,13 20,0 20,7 20,12 20,13 21,12 21,13 22,0 22,4 22,11 22,12 22,13 23,7 23,12 23,13 24,0 24,4 24,5 24,12 24,13 25,0 25,12 25,13 26,0 26,12 26,13 27,0 27,13 28,0 28,5 28,13 29,12 29,13 30,0 30,12 30,13 31,13 32,3 32,13 33,13 34,1 34,12 35,0 35,2 35,10 35,12 35,13 36,12 36,13 37,0 37,11 37,12 37,13 38,12 38,13 39,0 39,12 39,13 40,12 40,13 41,0 41,13 42,2 42,9 43,0 44,13 45,0 45,9 45,13 47,5 47,7 47,12 47,13 48,0 48,3 48,12 48,13 49,0 49,4 49,5 49,12 49,13 50,0 50,12 50,13 51,12 51,13 52,1 52,4 52,12 52,13 53,0 53,12 53,13 54,0 54,7 54,9 54,12 54,13 55,0 55,3 55,12 55,13 56,0 56,12 56,13 57,6 57,10 57,12 57,13 58,0 58,8 58,12 58,13 59,13 60,0 60,8 60,13 61,0 61,7",clean,0.0,0
mpic_top_rev1,e4613724d02ba5ad,Y10,0,"0,7 0,13 1,0 1,14 2,0 2,2 2,14 3,0 4,2 4,11 4,12 4,13 4,14 5,0 5,4 5,14 6,0 6,2 6,14 7,0 7,9 7,12 7,13 7,14 8,12 8,13 8,14 9,0 9,3 9,13 9,14 10,0 10,13 10,14 11,0 11,1 11,14 12,1 12,13 12,14 13,0 13,14 14,0 14,2 14,7 14,10 14,14 15,5 15,12 16,14 17,0 17,2 17,14 18,0 18,11 18,12 18,13 19,10 19,13 20,0 20,7 20,14 21,13 21,14 22,0 22,4 22,13 22,14 23,7 23,13 23,14 24,0 24,4 24,5 24,13 24,14 25,0 25,13 25,14 26,0 26,13 26,14 27,0 27,13 27,14 28,0 28,5 28,13 28,14 29,13 29,14 30,0 30,12 30,13 31,7 31,13 31,14 32,0 32,3 32,13 32,14 33,13 33,14 34,1 34,13 34,14 35,0 35,2 35,10 35,13 35,14 36,0 36,13 36,14 37,0 37,14 38,0 38,12 38,13 38,14 39,0 39,13 39,14 40,13 40,14 41,13 41,14 42,2 42,9 42,13 42,14 43,0 43,13 43,14 44,5 44,13 45,9 45,13 45,14 46,14 47,5 47,7 47,13 48,0 48,3 48,13 49,0 49,4 49,5 50,0 50,12 50,14 51,13 51,14 52,1 52,4 52,13 53,0 53,13 53,14 54,7 54,9 54,13 54,14 55,0 55,3 55,13 55,14 56,0 56,13 56,14 57,6 57,10 57,13 57,14 58,8 58,13 58,14 59,13 59,14 60,0 60,8 60,13 60,14 61,0 61,7 61,13 61,14 62,7 62,13 63,0 63,5 63,9 63,13 64,0 64,3 64,4 64,13 65,0 66,0 66,5",clean,43.1,0
mpic_top_1125,1fa455fa06a29c77,Y16,0,"0,7 0,13 1,0 1,14 2,0 2,2 2,14 3,0 4,2 4,6 4,11 4,12 4,13 4,14 5,0 5,4 5,14 6,0 6,2 6,14 7,0 7,9 7,12 7,13 7,14 8,12 8,13 8,14 9,3 9,13 9,14 10,0 10,3 10,13 10,14 11,0 11,1 11,14 12,1 12,13 12,14 13,0 13,14 14,2 14,7 14,10 14,14 15,5 15,12 17,0 17,2 17,14 18,0 18,11 18,12 18,13 19,10 19,13 20,0 20,7 20,14 21,13 21,14 22,0 22,4 22,13 22,14 23,7 23,13 23,14 24,0 24,4 24,5 24,13 24,14 25,0 25,13 25,14 26,0 26,13 26,14 27,0 27,13 27,14 28,0 28,5 28,13 28,14 29,13 29,14 30,0 30,12 30,13 31,7 31,13 31,14 32,0 32,3 32,13 32,14 33,13 33,14 34,1 34,13 34,14 35,0 35,2 35,10 35,13 35,14 36,0 36,12 36,13 36,14 37,0 37,6 37,14 38,0 38,12 38,13 38,14 39,0 39,13 39,14 40,13 40,14 41,13 41,14 42,2 42,9 42,13 42,14 43,0 43,13 43,14 44,5 44,13 45,9 45,13 45,14 46,14 47,5 47,7 47,13 48,0 48,3 48,13 49,0 49,4 49,5 50,0 50,12 50,14 51,13 51,14 52,1 52,4 52,13 53,0 53,13 53,14 54,7 54,9 54,13 54,14 55,0 55,3 55,13 55,14 56,0 56,13 56,14 57,6 57,10 57,13 57,14 58,8 58,13 58,14 59,13 59,14 60,8 60,13 60,14 61,0 61,7 61,13 61,14 62,7 62,13 63,0 63,5 63,9 63,13 64,0 64,3 64,4 64,13 65,0 66,0 66,5",clean,0.0,0
mpic_top_lp,c083d9f98c7ceab4,Y17,0,"0,7 0,13 1,0 1,14 2,0 2,2 2,14 3,0 4,2 4,11 4,12 4,13 4,14 5,0 5,4 5,14 6,0 6,2 6,14 7,0 7,9 7,12 7,13 7,14 8,12 8,13 8,14 9,0 9,3 9,13 9,14 10,0 10,13 10,14 11,0 11,1 11,14 12,1 12,13 12,14 13,0 13,14 14,0 14,2 14,7 14,10 14,13 14,14 15,5 15,12 16,14 17,0 17,2 17,14 18,0 18,11 18,12 18,13 19,10 19,13 20,0 20,7 21,13 21,14 22,0 22,4 22,13 22,14 23,7 23,13 23,14 24,0 24,4 24,5 24,13 24,14 25,0 25,13 25,14 26,0 26,13 26,14 27,0 27,13 27,14 28,0 28,5 28,13 28,14 29,13 29,14 30,0 30,12 30,13 31,7 31,13 31,14 32,0 32,3 32,13 32,14 33,13 33,14 34,1 34,13 34,14 35,0 35,2 35,10 35,13 35,14 36,0 36,12 36,13 36,14 37,0 37,14 38,0 38,12 38,13 38,14 39,0 39,13 39,14 40,13 40,14 41,13 41,14 42,2 42,9 42,13 42,14 43,0 43,13 43,14 44,5 44,13 45,9 45,13 45,14 46,14 47,5 47,7 47,13 48,0 48,3 48,13 49,0 49,4 49,5 50,0 50,12 50,14 51,13 51,14 52,1 52,4 52,13 53,0 53,13 53,14 54,7 54,9 54,13 54,14 55,0 55,3 55,13 55,14 56,0 56,13 56,14 57,6 57,10 57,13 57,14 58,8 58,13 58,14 59,13 59,14 60,8 60,13 60,14 61,0 61,7 61,13 61,14 62,7 62,13 63,0 63,5 63,9 63,13 64,0 64,3 64,4 64,13 65,0 66,0 66,5",clean,0.0,0
mpic_top_rev1,e4613724d02ba5ad,Y10,2,"0,8 1,0 2,0 2,6 2,14 3,0 3,10 3,13 4,0 4,4 4,5 4,13 4,14 5,0 5,6 5,9 5,12 5,13 5,14 6,0 6,5 6,10 6,13 6,14 7,13 7,14 8,4 8,13 8,14 9,0 9,1 9,13 9,14 10,0 10,13 10,14 11,5 11,14 12,0 12,13 12,14 13,7 13,13 13,14 14,0 14,5 14,6 15,0 15,6 15,9 16,0 16,7 17,0 17,9 18,3 18,13 18,14 19,0 19,9 20,13 21,13 21,14 22,0 22,13 22,14 23,0 23,4 23,9 23,13 23,14 24,3 24,13 24,14 25,0 25,5 25,12 25,13 25,14 26,0 26,13 26,14 27,0 27,13 27,14 28,2 28,13 28,14 29,7 30,0 30,6 30,13 30,14 31,0 31,8 31,14 32,2 32,7 32,13 32,14 33,7 33,13 33,14 34,0 34,13 34,14 35,0 35,14 36,5 36,11 36,13 36,14 38,0 38,12 38,14 39,5 39,11 39,13 39,14 40,0 40,6 40,7 40,11 40,12 40,13 40,14 41,0 41,12 41,14 42,0 42,5 42,6 42,13 42,14 43,0 43,5 43,13 43,14 44,0 44,5 44,13 44,14 45,7 45,9 45,13 45,14 46,0 46,14 47,0 47,12 48,0 49,0 49,4 49,14 50,0 50,14 51,0 51,3 51,4 51,13 52,0 52,11 53,0 53,5 53,11 53,14 54,12 54,13 55,3 55,13 55,14 56,2 56,9 56,12 56,13 56,14 57,0 57,9 57,13 57,14 58,14 59,0 59,14 60,0 60,4 60,13 60,14 61,0 61,13 61,14 62,8 63,0 63,3 63,5 63,8 64,0 64,7 64,12 64,13 65,0 65,1 66,8",clean,46.7,0
