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
